  // sustained workload
  task automatic test_workload();
    real start_ns;
    real end_ns;
    int unsigned window;

    watchdog_cycles = 12000;
    start_up();
    write_register(GAP, 32'h0);
    uplink_mode = UPLINK_FULL;
    for (int i = 0; i < 4000; i++) begin
      send_ingress(ingress_descriptor(random32(), 7'(random32()), 14'd64));
      send_egress(egress_descriptor(7'(random32()), 4'(random32()), 3'(random32()), 1'b1, 4'(random32()),
                                    3'(random32())));
    end

    @(sampled);
    measuring = 1'b1;
    start_ns = $realtime;
    window = cycle;
    while (ingress_queue.size() != 0 || egress_queue.size() != 0 || ingress_loaded || egress_loaded)
      @(sampled);
    measuring = 1'b0;
    end_ns = $realtime;
    window = cycle - window;
    uplink_mode = UPLINK_OFF;
    wait_idle();

    $display("FIGURE ingress_rate_pct %0.2f", 100.0 * real'(ingress_taken) / real'(ingress_offered));
    $display("FIGURE egress_rate_pct %0.2f", 100.0 * real'(egress_taken) / real'(egress_offered));
    $display("FIGURE ingress_latency_cycles %0d", latency_max);
    $display("FIGURE workload_start_ns %0.3f", start_ns);
    $display("FIGURE workload_end_ns %0.3f", end_ns);
    $display("FIGURE cycles %0d", window);
    end_of_run();
  endtask

  // collisions
  task automatic test_collisions();
    logic [8:0]   set;
    logic [12:0]  tag;
    logic [12:0]  other_tag;
    logic [31:0]  first;
    logic [31:0]  second;
    logic [31:0]  hash;
    logic [6:0]   leaf;
    logic [3:0]   path;
    logic [3:0]   feedback_path;
    logic [3:0]   paths [6];
    logic [31:0]  sent_before;
    logic [31:0]  sent_after;
    logic [15:0]  seen;
    logic [159:0] desc;

    watchdog_cycles = 20000;
    start_up();
    write_register(GAP, 32'h1FFF);

    // one set, or the other half of its row, at every distance
    for (int distance = 1; distance <= 8; distance++)
      for (int variant = 0; variant < 4; variant++)
        for (int style = 0; style < 3; style++) begin
          set = 9'(random32());
          tag = 13'(random32());
          other_tag = tag ^ 13'(1 + random_below(8191));
          first = flow_hash(set, tag, 4'(random32()));
          second = flow_hash(variant[1] ? set ^ 9'd1 : set, variant[0] ? other_tag : tag, 4'(random32()));
          send_ingress(ingress_descriptor(first, 7'(random32()), 14'd100));
          if (style == 0) begin
            send_ingress(ingress_descriptor(second, 7'(random32()), 14'd100), distance - 1);
          end else begin
            for (int i = 1; i < distance; i++) begin
              hash = style == 1 ? random32() : flow_hash(set, 13'(random32()), 4'(random32()));
              send_ingress(ingress_descriptor(hash, 7'(random32()), 14'd100));
            end
            send_ingress(ingress_descriptor(second, 7'(random32()), 14'd100));
          end
        end
    wait_idle();

    // one flow at line rate, then more tags than ways in one set
    set = 9'(random32());
    tag = 13'(random32());
    for (int i = 0; i < 12; i++)
      send_ingress(ingress_descriptor(flow_hash(set, tag, 4'(random32())), 7'(random32()), 14'd200));
    for (int round = 0; round < 3; round++)
      for (int i = 0; i < 6; i++)
        send_ingress(ingress_descriptor(flow_hash(set ^ 9'h100, tag + 13'(i), 4'(random32())), 7'(random32()),
                                        14'd200));
    wait_idle();

    // egress write and ingress read of one leaf row at every distance, every path and both tables
    // Each case takes 16 cycles on both ports, so the cases chain without waiting for the pipeline.
    write_register(GAP, 32'h0);
    for (int half = 0; half < 2; half++) begin
      leaf = half ? 7'd90 : 7'd27;
      for (int q = 0; q < 16; q++)
        send_egress(egress_descriptor(leaf, 4'(q), 3'd1, 1'b1, 4'(q), 3'd7));
      wait_idle();
      for (int i = 0; i < 16; i++)
        send_ingress(ingress_descriptor(random32(), leaf, 14'd64));
      wait_idle();
      for (int distance = -6; distance <= 6; distance++)
        for (int q = 0; q < 16; q++) begin
          hash = flow_hash(9'(random32()), 13'(random32()), 4'(q) + 4'd1);
          send_ingress(ingress_descriptor(hash, leaf, 14'd64), 7);
          send_ingress(ingress_descriptor(random32(), leaf, 14'd64), 7);
          send_egress(egress_descriptor(leaf, 4'(q), 3'(2 + random_below(6)), 1'b1, 4'(q), 3'd0), 7 + distance);
          send_egress(egress_descriptor(leaf, 4'(q), 3'd1, 1'b1, 4'(q), 3'd7), 7 - distance);
        end
      wait_idle();
    end

    // one flow to one leaf with several changed entries, each sent once
    for (int round = 0; round < 4; round++) begin
      leaf = 7'(120 + round);
      for (int i = 0; i < 6; i++) begin
        paths[i] = 4'(round * 3 + i * 5);
        send_egress(egress_descriptor(leaf, paths[i], 3'(random32()), 1'b0, 4'(random32()), 3'(random32())));
      end
      wait_idle();
      read_register(FEEDBACK_SENT, sent_before);
      output_log.delete();
      hash = random32();
      for (int i = 0; i < 10; i++)
        send_ingress(ingress_descriptor(hash, leaf, 14'd64));
      if (round[0]) begin
        send_egress(egress_descriptor(leaf, paths[0], 3'(random32()), 1'b0, 4'(random32()), 3'(random32())), 2);
        send_egress(egress_descriptor(leaf, paths[5], 3'(random32()), 1'b0, 4'(random32()), 3'(random32())), 1);
      end
      wait_idle();
      read_register(FEEDBACK_SENT, sent_after);
      if (!round[0]) begin
        if (sent_after - sent_before != 6)
          fail($sformatf("one flow to leaf %0d sent %0d changed entries, expected 6", leaf, sent_after - sent_before));
        seen = '0;
        for (int i = 0; i < 6 && i < output_log.size(); i++)
          seen[output_log[i][72:69]] = 1'b1;
        for (int i = 0; i < 6; i++)
          if (!seen[paths[i]])
            fail($sformatf("changed entry %0d of leaf %0d was not among the first six sent", paths[i], leaf));
        for (int i = 6; i < output_log.size(); i++)
          if (output_log[i][68])
            fail($sformatf("descriptor %0d of the flow carried feedback after every changed entry was sent", i));
      end
    end

    // a clear against a later rewrite of the same entry
    for (int distance = 0; distance <= 6; distance++) begin
      leaf = 7'(20 + distance * 3);
      path = 4'(random32());
      send_egress(egress_descriptor(leaf, path, 3'd2, 1'b0, 4'(random32()), 3'(random32())));
      wait_idle();
      for (int i = 0; i < 9; i++)
        send_ingress(ingress_descriptor(random32(), leaf, 14'd64));
      send_egress(egress_descriptor(leaf, path, 3'd5, 1'b0, 4'(random32()), 3'(random32())), distance);
      wait_idle();
      send_ingress(ingress_descriptor(random32(), leaf, 14'd64));
      wait_idle();
    end

    // two updates of one entry on consecutive edges, the later stays
    leaf = 7'd77;
    path = 4'd9;
    send_egress(egress_descriptor(leaf, path, 3'd1, 1'b1, 4'd3, 3'd6));
    send_egress(egress_descriptor(leaf, path, 3'd6, 1'b1, 4'd3, 3'd1));
    send_ingress(ingress_descriptor(flow_hash(9'd5, 13'd5, 4'd3), leaf, 14'd64), 1);
    for (int i = 0; i < 4; i++)
      send_ingress(ingress_descriptor(flow_hash(9'(i), 13'(i), 4'd3), leaf, 14'd64));
    wait_idle();

    end_of_run();
  endtask

  // feedback, aging and estimators
  task automatic test_feedback();
    logic [31:0] data;
    logic [6:0]  row;
    int unsigned leaf_descriptors;
    int unsigned on_eight;
    int unsigned on_nine;
    int unsigned first_nine;

    watchdog_cycles = 30000;
    start_up();
    write_register(AGING, 32'h0);
    write_register(GAP, 32'h0);

    // costly remote metrics on the quiet half
    for (int leaf = 64; leaf < 128; leaf++)
      for (int q = 0; q < 16; q++)
        send_egress(egress_descriptor(7'(leaf), 4'(q), 3'(random32()), 1'b1, 4'(q), 3'(4 + random_below(4))));
    wait_idle();
    write_register(AGING, 32'd6);
    write_register(DECAY, 32'h0F01_0010);
    uplink_mode = UPLINK_RANDOM;

    // every egress carries feedback for leaves 0 to 63
    for (int i = 0; i < 2500; i++) begin
      send_egress(egress_descriptor(7'(random_below(64)), 4'(random32()), 3'(random32()), 1'b1, 4'(random32()),
                                    3'(random32())));
      send_ingress(ingress_descriptor(random32(), 7'(random32()), 14'd64));
    end

    // feedback landing on a visit of its own row, and of the row before it
    for (int i = 0; i < 24; i++) begin
      @(sampled);
      while (!(model.aging_timer == model.aging_interval - 3 && model.aging_row < 63))
        @(sampled);
      row = model.aging_row + 7'(i % 2);
      egress_queue.push_front('{egress_descriptor(row, 4'(random32()), 3'(random32()), 1'b1, 4'(random32()), 3'd5), 0});
      ingress_queue.push_front('{ingress_descriptor(flow_hash(9'(random32()), 13'(random32()), 4'(i)), row, 14'd64),
                                3 + 6 * (i % 2)});
    end

    // a path of the quiet leaf 100 fed during the interval before its visit is not aged
    @(sampled);
    while (!(model.aging_row == 7'd100 && model.aging_timer + 5 <= model.aging_interval))
      @(sampled);
    egress_queue.push_front('{egress_descriptor(7'd100, 4'd0, 3'd0, 1'b1, 4'd5, 3'd6), 0});
    while (model.aging_row == 7'd100)
      @(sampled);
    ingress_queue.push_front('{ingress_descriptor(flow_hash(9'd1, 13'd1, 4'd5), 7'd100, 14'd64), 0});
    wait_idle();

    // aging at every edge, stopped, and an interval cut short
    uplink_mode = UPLINK_OFF;
    write_register(AGING, 32'd1);
    for (int i = 0; i < 300; i++) begin
      send_egress(egress_descriptor(7'(random32()), 4'(random32()), 3'(random32()), 1'b1, 4'(random32()),
                                    3'(random32())));
      send_ingress(ingress_descriptor(random32(), 7'(random32()), 14'd64));
    end
    wait_idle();
    write_register(AGING, 32'd0);
    for (int leaf = 0; leaf < 128; leaf += 5)
      send_egress(egress_descriptor(7'(leaf), 4'(random32()), 3'(random32()), 1'b1, 4'(random32()), 3'd7));
    wait_idle();
    write_register(AGING, 32'h40);
    wait_cycles(50);
    write_register(AGING, 32'd8);
    for (int i = 0; i < 200; i++)
      send_ingress(ingress_descriptor(random32(), 7'(random32()), 14'd64));
    wait_idle();

    // rate estimators: saturation, decay shifts and quantization
    write_register(DECAY, 32'h0000_0000);
    for (int i = 0; i < 16; i++)
      uplink_fixed_bytes[i] = 14'h3FFF;
    uplink_fixed_valid = 16'hFFFF;
    uplink_mode = UPLINK_FIXED;
    wait_cycles(1040);
    for (int p = 0; p < 16; p += 5)
      expect_register(PATH_METRIC + 12'(4 * p), 32'hFFFF_FF07);
    write_register(DECAY, 32'h000F_0001);
    wait_cycles(20);
    for (int p = 0; p < 16; p++)
      read_register(PATH_METRIC + 12'(4 * p), data);
    uplink_mode = UPLINK_RANDOM;
    write_register(DECAY, 32'h0700_0003);
    wait_cycles(40);
    for (int p = 0; p < 16; p++)
      read_register(PATH_METRIC + 12'(4 * p), data);
    write_register(DECAY, 32'h0C02_0005);
    for (int i = 0; i < 200; i++)
      send_ingress(ingress_descriptor(random32(), 7'(random32()), 14'd64));
    wait_idle();
    for (int p = 0; p < 16; p++)
      read_register(PATH_METRIC + 12'(4 * p), data);

    // one changed entry behind a busy one, with every sixteenth descriptor to its leaf
    // Leaf 20 gets the descriptors whose count since the core reset is 8 mod 16, and egress rewrites path 8
    // of leaf 20 every fourth edge. A search start shared by all leaves then stops at path 8 every time.
    uplink_mode = UPLINK_OFF;
    pulse_core_reset(4);
    wait_ready();
    write_register(AGING, 32'h0);
    output_log.delete();
    send_egress(egress_descriptor(7'd20, 4'd9, 3'd5, 1'b0, 4'd0, 3'd0));
    for (int i = 0; i < 1600; i++)
      send_egress(egress_descriptor(7'd20, 4'd8, 3'(random32()), 1'b0, 4'd0, 3'd0), 3);
    for (int k = 0; k < 6400; k++)
      send_ingress(ingress_descriptor(random32(), k % 16 == 8 ? 7'd20 : 7'd21, 14'd64), k == 0 ? 4 : 0);
    wait_idle();
    leaf_descriptors = 0;
    on_eight = 0;
    on_nine = 0;
    first_nine = 0;
    foreach (output_log[i])
      if (output_log[i][38:32] == 7'd20) begin
        leaf_descriptors++;
        if (output_log[i][68] && output_log[i][72:69] == 4'd8)
          on_eight++;
        if (output_log[i][68] && output_log[i][72:69] == 4'd9) begin
          on_nine++;
          if (first_nine == 0)
            first_nine = leaf_descriptors;
          if (output_log[i][75:73] != 3'd5)
            fail($sformatf("path 9 of leaf 20 carried metric %0d, expected 5", output_log[i][75:73]));
        end
      end
    $display("feedback to leaf 20: %0d descriptors, %0d carried path 8, %0d carried path 9, first by descriptor %0d",
             leaf_descriptors, on_eight, on_nine, first_nine);
    if (output_log.size() != 6400 || leaf_descriptors != 400)
      fail($sformatf("%0d decisions, %0d to leaf 20, expected 6400 and 400", output_log.size(), leaf_descriptors));
    if (first_nine == 0 || first_nine > 17)
      fail($sformatf("changed path 9 of leaf 20 was not carried within 17 descriptors to the leaf (first by %0d)",
                     first_nine));
    if (on_nine > 1)
      fail($sformatf("changed path 9 of leaf 20 was carried %0d times after one update", on_nine));

    end_of_run();
  endtask

  // flowlet edges
  task automatic test_flowlets();
    logic [8:0]   set;
    logic [12:0]  tag;
    logic [3:0]   start;
    logic [3:0]   other;
    logic [2:0]   metrics [16];
    logic [159:0] desc;
    int           gaps [6] = '{0, 1, 2, 3, 37, 200};
    logic [15:0]  masks [6] = '{16'h0001, 16'h8000, 16'h0F00, 16'hAAAA, 16'h7FFE, 16'h1008};

    watchdog_cycles = 125000;
    start_up();
    write_register(TICK, 32'd0);

    // live at age GAP - 1, expired at age GAP, with one cycle a tick
    foreach (gaps[g]) begin
      write_register(GAP, 32'(gaps[g]));
      for (int delta = gaps[g] - 1; delta <= gaps[g] + 1; delta++) begin
        if (delta < 1)
          continue;
        set = 9'(random32());
        tag = 13'(random32());
        start = 4'(random32());
        other = start + 4'(1 + random_below(15));
        output_log.delete();
        send_ingress(ingress_descriptor(flow_hash(set, tag, start), 7'(random32()), 14'd64));
        send_ingress(ingress_descriptor(flow_hash(set, tag, other), 7'(random32()), 14'd64), delta - 1);
        wait_idle();
        if (output_log.size() != 2) begin
          fail($sformatf("expected two decisions, saw %0d", output_log.size()));
        end else if (output_log[1][63:60] !== (delta < gaps[g] ? start : other)) begin
          fail($sformatf("GAP %0d, age %0d: path %0d, expected %0d", gaps[g], delta, output_log[1][63:60],
                         delta < gaps[g] ? start : other));
        end
      end
    end

    // ticks of several lengths
    foreach (gaps[g]) begin
      write_register(TICK, 32'(g * 3));
      write_register(GAP, 32'(gaps[g]));
      set = 9'(random32());
      tag = 13'(random32());
      for (int i = 0; i < 8; i++)
        send_ingress(ingress_descriptor(flow_hash(set, tag, 4'(random32())), 7'(random32()), 14'd64),
                     random_below(12));
      wait_idle();
    end
    write_register(TICK, 32'd15);
    write_register(GAP, 32'd1);
    for (int i = 0; i < 8; i++)
      send_ingress(ingress_descriptor(flow_hash(9'd7, 13'd7, 4'(random32())), 7'(random32()), 14'd64), 2);
    wait_idle();

    // eligibility changes on a live flowlet, and no eligible path
    write_register(TICK, 32'd4);
    write_register(GAP, 32'h1FFF);
    set = 9'd300;
    tag = 13'd1234;
    start = 4'd6;
    send_ingress(ingress_descriptor(flow_hash(set, tag, start), 7'd9, 14'd64));
    wait_idle();
    write_register(ELIGIBLE, 32'(~(16'd1 << start)));
    send_ingress(ingress_descriptor(flow_hash(set, tag, start), 7'd9, 14'd64));
    wait_idle();
    write_register(ELIGIBLE, 32'h0);
    output_log.delete();
    send_ingress(ingress_descriptor(flow_hash(set, tag, start), 7'd9, 14'd64));
    send_ingress(ingress_descriptor(random32(), 7'd9, 14'd64));
    wait_idle();
    foreach (output_log[i])
      if (output_log[i][67] !== 1'b1)
        fail("a descriptor with no eligible path lacks the no-path bit");
    expect_register(NO_PATH, 32'd2);
    write_register(ELIGIBLE, 32'(16'd1 << start));
    send_ingress(ingress_descriptor(flow_hash(set, tag, start + 4'd3), 7'd9, 14'd64));
    wait_idle();
    write_register(ELIGIBLE, 32'hFFFF);
    output_log.delete();
    send_ingress(ingress_descriptor(flow_hash(set, tag, start + 4'd7), 7'd9, 14'd64));
    wait_idle();
    if (output_log.size() != 1 || output_log[0][63:60] !== start)
      fail($sformatf("live flowlet on path %0d was not kept after ELIGIBLE returned", start));

    // every single path, and masks at every start index
    for (int p = 0; p < 16; p++) begin
      write_register(ELIGIBLE, 32'(16'd1 << p));
      output_log.delete();
      send_ingress(ingress_descriptor(random32(), 7'(random32()), 14'd64));
      wait_idle();
      if (output_log.size() != 1 || output_log[0][63:60] !== 4'(p))
        fail($sformatf("ELIGIBLE with only path %0d set chose another path", p));
    end
    foreach (masks[m]) begin
      write_register(ELIGIBLE, 32'(masks[m]));
      for (int s = 0; s < 16; s++)
        send_ingress(ingress_descriptor(flow_hash(9'(random32()), 13'(random32()), 4'(s)), 7'(random32()), 14'd64));
      wait_idle();
    end
    write_register(ELIGIBLE, 32'hFFFF);

    // least cost with ties, from every start index
    write_register(GAP, 32'h0);
    write_register(DECAY, 32'h0000_0001);
    for (int pattern = 0; pattern < 8; pattern++) begin
      for (int i = 0; i < 16; i++)
        metrics[i] = pattern == 0 ? 3'd3 : 3'(random_below(8 - pattern / 2) + pattern / 2);
      set_local_metrics(metrics);
      wait_cycles(4);
      for (int s = 0; s < 16; s++)
        send_ingress(ingress_descriptor(flow_hash(9'(random32()), 13'(random32()), 4'(s)), 7'(40 + pattern), 14'd64));
      wait_idle();
    end

    // remote metrics against local ones
    for (int q = 0; q < 16; q++)
      send_egress(egress_descriptor(7'd50, 4'(q), 3'(random32()), 1'b1, 4'(q), 3'(random32())));
    wait_idle();
    for (int s = 0; s < 16; s++)
      send_ingress(ingress_descriptor(flow_hash(9'(random32()), 13'(random32()), 4'(s)), 7'd50, 14'd64));
    wait_idle();
    uplink_mode = UPLINK_OFF;
    wait_cycles(4);
    for (int s = 0; s < 16; s++)
      send_ingress(ingress_descriptor(flow_hash(9'(random32()), 13'(random32()), 4'(s)), 7'd50, 14'd64));
    wait_idle();
    write_register(DECAY, 32'h0A03_0100);

    // victims: first invalid way, oldest live way, first expired way, ties
    write_register(TICK, 32'd0);
    write_register(GAP, 32'h1FFF);
    set = 9'd77;
    for (int t = 0; t < 4; t++)
      send_ingress(ingress_descriptor(flow_hash(set, 13'(100 + t), 4'(t)), 7'd1, 14'd64), 2);
    send_ingress(ingress_descriptor(flow_hash(set, 13'd100, 4'd8), 7'd1, 14'd64), 2);
    send_ingress(ingress_descriptor(flow_hash(set, 13'd104, 4'd4), 7'd1, 14'd64), 2);
    send_ingress(ingress_descriptor(flow_hash(set, 13'd105, 4'd5), 7'd1, 14'd64), 2);
    for (int t = 0; t < 6; t++)
      send_ingress(ingress_descriptor(flow_hash(set, 13'(100 + t), 4'(t + 10)), 7'd1, 14'd64), 1);
    wait_idle();
    write_register(GAP, 32'd12);
    set = 9'd78;
    for (int t = 0; t < 4; t++)
      send_ingress(ingress_descriptor(flow_hash(set, 13'(200 + t), 4'(t)), 7'd2, 14'd64), 4);
    send_ingress(ingress_descriptor(flow_hash(set, 13'd204, 4'd9), 7'd2, 14'd64), 2);
    for (int t = 0; t < 5; t++)
      send_ingress(ingress_descriptor(flow_hash(set, 13'(200 + t), 4'(t + 11)), 7'd2, 14'd64));
    wait_idle();
    write_register(TICK, 32'd15);
    write_register(GAP, 32'h1FFF);
    set = 9'd79;
    for (int t = 0; t < 7; t++)
      send_ingress(ingress_descriptor(flow_hash(set, 13'(300 + t), 4'(t)), 7'd3, 14'd64), t % 2);
    for (int t = 0; t < 7; t++)
      send_ingress(ingress_descriptor(flow_hash(set, 13'(300 + t), 4'(t + 8)), 7'd3, 14'd64));
    wait_idle();

    // ages across the wrap of the 14-bit timestamp
    write_register(TICK, 32'd0);
    write_register(GAP, 32'd3000);
    auto_ingress_percent = 30;
    auto_egress_percent = 30;
    auto_hit_percent = 70;
    auto_traffic = 1'b1;
    while (model.cycle_count < 32'd16300)
      @(sampled);
    auto_traffic = 1'b0;
    wait_idle();
    write_register(GAP, 32'd100);
    for (int i = 0; i < 4; i++) begin
      set = 9'(400 + i);
      send_ingress(ingress_descriptor(flow_hash(set, 13'd9, 4'd1), 7'd4, 14'd64), 20);
      send_ingress(ingress_descriptor(flow_hash(set, 13'd9, 4'd2), 7'd4, 14'd64), 97 + i);
    end
    wait_idle();

    wrap_tests();
    group_tests();
    retirement_tests();

    end_of_run();
  endtask

  // flowlet schedules from a core reset
  typedef enum int {FLOW_FIRST, FLOW_EXPIRED, FLOW_LIVE} flow_kind_t;

  logic [159:0] scheduled [int];
  logic [3:0]   scheduled_path [int];
  flow_kind_t   scheduled_kind [int];
  string        scheduled_case [int];

  task automatic schedule_flow(int offset, logic [31:0] hash, logic [6:0] leaf, logic [3:0] path, flow_kind_t flow,
                               string name = "");
    if (scheduled.exists(offset))
      fail($sformatf("two descriptors scheduled at edge s0 + %0d", offset));
    scheduled[offset] = ingress_descriptor(hash, leaf, 14'd64);
    scheduled_path[offset] = path;
    scheduled_kind[offset] = flow;
    scheduled_case[offset] = name;
  endtask

  task automatic start_schedule(output int first_stamp);
    uplink_mode = UPLINK_OFF;
    pulse_core_reset(4);
    wait_ready();
    write_register(TICK, 32'd0);
    write_register(GAP, 32'd50);
    write_register(AGING, 32'd0);
    write_register(DECAY, 32'h0A00_0000);
    scheduled.delete();
    scheduled_path.delete();
    scheduled_kind.delete();
    scheduled_case.delete();

    // With TICK at 0, now after edge s0 + o + 3 is first_stamp + o modulo 2^14.
    first_stamp = (cycle + 5 - release_edge) % 16384;
  endtask

  task automatic play_schedule(int first_stamp);
    int          previous;
    int          index;
    logic [3:0]  path;
    int unsigned first;
    int unsigned expired;
    int unsigned restarted;
    int unsigned live;
    int unsigned kept;
    logic [31:0] count_hits;
    logic [31:0] count_new;
    logic [31:0] count_restarts;
    logic [31:0] count_evictions;
    int unsigned case_total [string];
    int unsigned case_right [string];

    output_log.delete();
    previous = -1;
    foreach (scheduled[o]) begin
      send_ingress(scheduled[o], o - previous - 1);
      previous = o;
    end
    wait_idle();

    // outcomes against the schedule
    if (output_log.size() != scheduled.size())
      fail($sformatf("%0d decisions for %0d descriptors", output_log.size(), scheduled.size()));
    index = 0;
    first = 0;
    expired = 0;
    restarted = 0;
    live = 0;
    kept = 0;
    foreach (scheduled[o]) begin
      if (index < output_log.size()) begin
        path = output_log[index][63:60];
        case (scheduled_kind[o])
          FLOW_FIRST: first++;
          FLOW_EXPIRED: expired++;
          default: live++;
        endcase
        if (scheduled_case[o] == "") begin
          restarted += scheduled_kind[o] == FLOW_EXPIRED && path == scheduled_path[o];
          kept += scheduled_kind[o] == FLOW_LIVE && path == scheduled_path[o];
        end else begin
          if (!case_total.exists(scheduled_case[o])) begin
            case_total[scheduled_case[o]] = 0;
            case_right[scheduled_case[o]] = 0;
          end
          case_total[scheduled_case[o]]++;
          case_right[scheduled_case[o]] += path == scheduled_path[o] && !output_log[index][67];
        end
        if (path !== scheduled_path[o] || output_log[index][67])
          fail($sformatf("descriptor at edge s0 + %0d (now %0d) on path %0d (no-path %0d), expected %0d", o,
                         (first_stamp + o) % 16384, path, output_log[index][67], scheduled_path[o]));
      end
      index++;
    end
    if (restarted + kept > 0) begin
      $display("re-reads 2^14 ticks or more after the write: %0d restarted", restarted);
      $display("re-reads within GAP across a change of bit 13: %0d kept their path", kept);
    end
    foreach (case_total[name])
      $display("%s: %0d of %0d on the expected path", name, case_right[name], case_total[name]);

    // Every case has a free way or an expired one, so no live entry is evicted.
    read_register(HITS, count_hits);
    read_register(NEW_FLOWLETS, count_new);
    read_register(RESTARTS, count_restarts);
    read_register(LIVE_EVICTIONS, count_evictions);
    $display("HITS %0d NEW_FLOWLETS %0d RESTARTS %0d LIVE_EVICTIONS %0d, expected %0d %0d %0d 0", count_hits,
             count_new, count_restarts, count_evictions, live, first + expired, expired);
    if (count_hits != live || count_new != first + expired || count_restarts != expired || count_evictions != 0)
      fail("flowlet counters differ from the schedule");
  endtask

  // turns of bit 13 around write-backs and lookups of one set
  // Bit 13 of now changes at offsets wrap - 8192, wrap, wrap + 8192 and wrap + 16384, and the change at
  // offset c lands at edge s0 + c + 3. Every entry read 2^14 ticks or more after its write has seen two
  // changes, so it restarts even where its age modulo 2^14 is below GAP.
  task automatic turn_cases(int wrap);
    int          cursor;
    int          base;
    int          late;
    int          half;
    logic [8:0]  set;
    logic [12:0] tag;

    // write-back with a change at edges x + 4 to x + 7
    // The entry of tag 700 + j has seen the change at wrap when x looks it up, and the one at wrap + 8192
    // comes after x's lookup. Its re-read is 16404 ticks after its write.
    for (int j = 1; j <= 4; j++) begin
      set = 9'(300 + j);
      tag = 13'(700 + j);
      schedule_flow(wrap - 30 - j, flow_hash(set, tag, 4'd0), 7'd6, 4'd0, FLOW_FIRST, "L1 old entry");
      schedule_flow(wrap + 8192 - j, flow_hash(set, tag + 13'd100, 4'd5), 7'd6, 4'd5, FLOW_FIRST, "L1 write-back");
      schedule_flow(wrap + 16374 - j, flow_hash(set, tag, 4'd8), 7'd6, 4'd8, FLOW_EXPIRED, "L1 re-read");
    end

    // lookups with the second change at edges s to s + 3
    // Entries written at the first ticks of a half are re-read at age 0.
    half = wrap >= 8192 + 400 ? wrap - 8192 : wrap + 8192;
    for (int j = 0; j <= 3; j++) begin
      set = 9'(310 + j);
      tag = 13'(710 + j);
      schedule_flow(half + j, flow_hash(set, tag, 4'd0), 7'd6, 4'd0, FLOW_FIRST, "L2 write");
      schedule_flow(half + 16384 + j, flow_hash(set, tag, 4'd8), 7'd6, 4'd8, FLOW_EXPIRED, "L2 re-read");
    end

    // back-to-back descriptors to one set, the first replacing an old entry
    // The first restarts the old tag in its own way, or misses and takes the first of four old ways, and
    // the second writes another way. Both new entries must then hit.
    cursor = 100;
    set = 9'd320;
    schedule_flow(cursor, flow_hash(set, 13'd720, 4'd0), 7'd6, 4'd0, FLOW_FIRST, "L3 old entry");
    base = cursor + 16384 + 20;
    schedule_flow(base, flow_hash(set, 13'd720, 4'd8), 7'd6, 4'd8, FLOW_EXPIRED, "L3 restart");
    schedule_flow(base + 1, flow_hash(set, 13'd721, 4'd5), 7'd6, 4'd5, FLOW_FIRST, "L3 second");
    schedule_flow(base + 10, flow_hash(set, 13'd720, 4'd12), 7'd6, 4'd8, FLOW_LIVE, "L3 hit");
    schedule_flow(base + 12, flow_hash(set, 13'd721, 4'd12), 7'd6, 4'd5, FLOW_LIVE, "L3 hit");
    cursor += 4;
    set = 9'd321;
    for (int t = 0; t < 4; t++)
      schedule_flow(cursor + t, flow_hash(set, 13'(730 + t), 4'd0), 7'd6, 4'd0, FLOW_FIRST, "L3 old entry");
    base = cursor + 16384 + 20;
    schedule_flow(base, flow_hash(set, 13'd734, 4'd3), 7'd6, 4'd3, FLOW_FIRST, "L3 first");
    schedule_flow(base + 1, flow_hash(set, 13'd735, 4'd5), 7'd6, 4'd5, FLOW_FIRST, "L3 second");
    schedule_flow(base + 10, flow_hash(set, 13'd734, 4'd12), 7'd6, 4'd3, FLOW_LIVE, "L3 hit");
    schedule_flow(base + 12, flow_hash(set, 13'd735, 4'd12), 7'd6, 4'd5, FLOW_LIVE, "L3 hit");
    schedule_flow(base + 14, flow_hash(set, 13'd733, 4'd8), 7'd6, 4'd8, FLOW_EXPIRED, "L3 restart");
    cursor += 16;

    // lookup of an old entry at distances 1 to 8 behind a write-back that retires it
    for (int distance = 1; distance <= 8; distance++) begin
      set = 9'(330 + distance);
      tag = 13'(740 + distance);
      schedule_flow(cursor, flow_hash(set, tag, 4'd0), 7'd6, 4'd0, FLOW_FIRST, "L4 old entry");
      late = cursor + 16384 + 20;
      schedule_flow(late - distance, flow_hash(set, tag + 13'd100, 4'd3), 7'd6, 4'd3, FLOW_FIRST, "L4 write-back");
      schedule_flow(late, flow_hash(set, tag, 4'd8), 7'd6, 4'd8, FLOW_EXPIRED,
                    distance == 5 ? "L4 restart at distance 5" : "L4 restart");
      schedule_flow(late + 6, flow_hash(set, tag + 13'd100, 4'd12), 7'd6, 4'd3, FLOW_LIVE, "L4 hit");
      cursor += 16;
    end

    // distance 5 with the retirement in the last tick of a half
    // A macro read on its write edge returns the complement of the retired timestamp, which is the
    // last tick of the retirement's half, so these lookups would read it at ages 0 to 4.
    for (int k = 0; k < 3; k++) begin
      set = 9'(340 + k);
      tag = 13'(750 + k);
      late = wrap + 16383 + 2 * k;
      schedule_flow(late - 16404, flow_hash(set, tag, 4'd0), 7'd6, 4'd0, FLOW_FIRST, "L4 old entry");
      schedule_flow(late - 5, flow_hash(set, tag + 13'd100, 4'd3), 7'd6, 4'd3, FLOW_FIRST, "L4 write-back");
      schedule_flow(late, flow_hash(set, tag, 4'd8), 7'd6, 4'd8, FLOW_EXPIRED, "L4 restart at the end of a half");
      schedule_flow(late + 6, flow_hash(set, tag + 13'd100, 4'd12), 7'd6, 4'd3, FLOW_LIVE, "L4 hit");
    end
  endtask

  task automatic wrap_tests();
    int first_stamp;
    int wrap;
    int offset;

    start_schedule(first_stamp);

    // now is 0 at offset wrap
    wrap = 16384 - first_stamp;
    $display("now %0d at the first descriptor, bit 13 changes first at s0 + %0d", first_stamp, wrap % 8192);
    if (wrap < 400)
      fail($sformatf("now %0d at the first descriptor leaves no room before the wrap", first_stamp));

    // one flow idle for 16392 ticks, its path made costly by feedback meanwhile
    schedule_flow(0, 32'h00C9_A44D, 7'd5, 4'd3, FLOW_FIRST, "idle flow");
    schedule_flow(16392, 32'h00C9_A44D, 7'd5, 4'd4, FLOW_EXPIRED, "idle flow, after 16392 ticks");

    // re-reads 2^14 ticks plus 0 to 15 and 49 after the write
    for (int i = 0; i <= 16; i++) begin
      schedule_flow(1 + i, flow_hash(9'(100 + i), 13'(500 + i), 4'd0), 7'd6, 4'd0, FLOW_FIRST);
      schedule_flow(16385 + i + (i < 16 ? i : 49), flow_hash(9'(100 + i), 13'(500 + i), 4'd8), 7'd6, 4'd8,
                    FLOW_EXPIRED);
    end

    // writes on either side of the wrap, re-read 10 ticks later
    // A change at edge x + 3 is already in the stamp, so the write with stamp 0 stays live.
    for (int i = -2; i <= 1; i++) begin
      schedule_flow(wrap + i, flow_hash(9'(121 + i), 13'(521 + i), 4'd0), 7'd6, 4'd0, FLOW_FIRST);
      schedule_flow(wrap + i + 10, flow_hash(9'(121 + i), 13'(521 + i), 4'd8), 7'd6, 4'd0, FLOW_LIVE);
    end

    // re-reads just after the next wrap, the first at the edge of the change itself
    // Now is below the stamp again there, which a single wrap flag would take for a live entry.
    schedule_flow(wrap - 10, flow_hash(9'd117, 13'd517, 4'd0), 7'd6, 4'd0, FLOW_FIRST);
    schedule_flow(wrap + 16384, flow_hash(9'd117, 13'd517, 4'd8), 7'd6, 4'd8, FLOW_EXPIRED);
    schedule_flow(wrap - 9, flow_hash(9'd118, 13'd518, 4'd0), 7'd6, 4'd0, FLOW_FIRST);
    schedule_flow(wrap + 16394, flow_hash(9'd118, 13'd518, 4'd8), 7'd6, 4'd8, FLOW_EXPIRED);

    turn_cases(wrap);

    // one flow hit every 40 ticks or so across the first wrap
    schedule_flow(18, flow_hash(9'd200, 13'd99, 4'd0), 7'd7, 4'd0, FLOW_FIRST);
    for (int j = 1; 18 + 40 * j < 16460; j++) begin
      offset = 18 + 40 * j;
      while (scheduled.exists(offset))
        offset++;
      schedule_flow(offset, flow_hash(9'd200, 13'd99, 4'd8), 7'd7, 4'd0, FLOW_LIVE);
    end

    send_egress(egress_descriptor(7'd5, 4'd0, 3'd0, 1'b1, 4'd3, 3'd7), 3);
    play_schedule(first_stamp);
  endtask

  // write-backs to the other sets of a group and to other groups
  // The four sets of a group share the update of their young halves. Every set gets an entry, re-read
  // 16394 ticks later, when bit 13 has changed twice and the age modulo 2^14 is 10. A group's entries are
  // re-read 9 ticks apart, in an order that turns with the group, so each re-read but the first follows
  // restarts of its neighbours, and every one follows restarts in other groups. Every re-read must restart.
  task automatic group_tests();
    int          first_stamp;
    int          start;
    int          offset;
    int          position;
    logic [8:0]  set;

    start_schedule(first_stamp);

    // Both passes are kept clear of a change of bit 13, which would age a young half copied to the
    // wrong set before its re-read and hide the copy.
    position = first_stamp % 8192;
    start = position < 16 || position > 8192 - 600 ? (8192 + 16 - position) % 8192 : 0;

    for (int g = 0; g < 128; g++) begin
      for (int k = 0; k < 4; k++) begin
        set = 9'(4 * g + (g + k) % 4);
        offset = start + 4 * g + 9 * k;
        schedule_flow(offset, flow_hash(set, 13'(1000 + set), 4'd0), 7'd6, 4'd0, FLOW_FIRST, "group entry");
        schedule_flow(offset + 16394, flow_hash(set, 13'(1000 + set), 4'd8), 7'd6, 4'd8, FLOW_EXPIRED,
                      k == 0 ? "group re-read, first of its group" : "group re-read, behind its neighbours");
      end
    end

    play_schedule(first_stamp);
  endtask

  // lookups at distance 5 behind two write-backs of one set that both retire its old way
  // The first write-back lands before the lookup reads, so the lookup reads young halves. The second reads
  // the set before the first's retirement is in the array and retires the way again on the lookup's read
  // edge, where the macro returns the last tick of the half as its timestamp: age 0 at the end of the half,
  // and 1 to 4 after the change of bit 13. Every such lookup must restart.
  task automatic retirement_tests();
    int          first_stamp;
    int          half_end;
    int          ending;
    int          lookup;
    int          write_back;
    logic [8:0]  set;
    logic [12:0] tag;
    int          ages [6] = '{0, 1, 2, 0, 1, 4};
    int          spacings [6] = '{1, 3, 5, 2, 4, 5};

    start_schedule(first_stamp);

    // the first end of a half at least 2^14 + 40 ticks after the first descriptor
    half_end = 16384 + 40;
    half_end += 8191 - (first_stamp + half_end) % 8192;

    // three cases at that end and three at the next
    for (int k = 0; k < 6; k++) begin
      set = 9'(360 + k);
      tag = 13'(760 + k);
      ending = half_end + (k / 3) * 8192;
      lookup = ending + ages[k];
      write_back = lookup - 5;
      schedule_flow(ending - 16404 - k, flow_hash(set, tag, 4'd0), 7'd6, 4'd0, FLOW_FIRST, "L4 old entry");
      schedule_flow(write_back - spacings[k], flow_hash(set, tag + 13'd100, 4'd3), 7'd6, 4'd3, FLOW_FIRST,
                    "L4 first retirement");
      schedule_flow(write_back, flow_hash(set, tag + 13'd200, 4'd5), 7'd6, 4'd5, FLOW_FIRST,
                    "L4 second retirement");
      schedule_flow(lookup, flow_hash(set, tag, 4'd8), 7'd6, 4'd8, FLOW_EXPIRED, "L4 restart behind two retirements");
      for (int i = 0; i < 3; i++)
        schedule_flow(ending + 8 + 3 * (k % 3) + i, flow_hash(set, tag + 13'(100 * ((i + 1) % 3)), 4'd12), 7'd6,
                      i == 0 ? 4'd3 : i == 1 ? 4'd5 : 4'd8, FLOW_LIVE, "L4 hit behind two retirements");
    end

    play_schedule(first_stamp);
  endtask

  // resets
  task automatic random_configuration();
    write_register(LEAF_ID, random32());
    write_register(GAP, 32'(random_below(64)));
    write_register(TICK, 32'(random_below(6)));
    write_register(ELIGIBLE, random32() | 32'h0000_0101);
    write_register(DECAY, random32());
    write_register(AGING, 32'(random_below(40)));
  endtask

  task automatic expect_reset_registers();
    expect_register(LEAF_ID, 32'h0);
    expect_register(GAP, 32'h0100);
    expect_register(TICK, 32'h4);
    expect_register(ELIGIBLE, 32'hFFFF);
    expect_register(DECAY, 32'h0A03_0100);
    expect_register(AGING, 32'h0400);
  endtask

  task automatic check_first_take();
    @(sampled);
    while (first_take_edge == 0)
      @(sampled);
    if (first_take_edge != release_edge + INIT_CYCLES + 1)
      fail($sformatf("first descriptor after the core reset taken at edge R + %0d, expected R + %0d",
                     first_take_edge - release_edge, INIT_CYCLES + 1));
  endtask

  task automatic test_resets();
    int          response;
    logic [31:0] data;
    real         offsets [4] = '{0.3, 0.6, 0.8, 0.45};
    int unsigned lengths [4] = '{4, 4, 5, 9};
    logic        reading;

    watchdog_cycles = 30000;
    start_up();
    random_configuration();
    uplink_mode = UPLINK_RANDOM;
    auto_traffic = 1'b1;
    wait_cycles(300);

    // core reset alone, mid-traffic
    foreach (offsets[i]) begin
      pulse_core_reset(lengths[i], offsets[i]);
      check_first_take();
      expect_reset_registers();
      random_configuration();
      wait_cycles(150);
    end

    // AXI reset alone, with reads running
    reading = 1'b1;
    fork
      while (reading) begin
        axi_read(12'(4 * random_below(9)), response, data);
        if (response == ABORTED)
          wait_cycles(1);
      end
      begin
        foreach (offsets[i]) begin
          wait_cycles(7 + i);
          pulse_axi_reset(8, offsets[i]);
          wait_cycles(30);
        end
        reading = 1'b0;
      end
    join

    // AXI reset in every cycle of a write and of a read
    for (int k = 0; k < 14; k++) begin
      fork
        axi_write(GAP, 32'(k + 1), 4'hF, response);
        begin
          wait_cycles(k);
          pulse_axi_reset(8, 0.5);
        end
      join
      wait_cycles(4);
      read_register(GAP, data);
      fork
        axi_read(k[0] ? INGRESS : LEAF_ID, response, data);
        begin
          wait_cycles(k);
          pulse_axi_reset(8, 0.5);
        end
      join
      wait_cycles(2);
    end

    // the first access right after the AXI reset
    fork
      pulse_axi_reset(8, 0.6);
      begin
        wait_cycles(2);
        write_register(LEAF_ID, 32'h55);
      end
    join
    expect_register(LEAF_ID, 32'h55);

    // core reset in every cycle of a write and of a read
    for (int k = 0; k < 14; k++) begin
      fork
        axi_write(LEAF_ID, 32'(k + 9), 4'hF, response);
        begin
          wait_cycles(k);
          pulse_core_reset(4, 0.5);
        end
      join
      fork
        axi_read(k[0] ? EGRESS : GAP, response, data);
        begin
          wait_cycles(k);
          pulse_core_reset(4, 0.5);
        end
      join
      wait_ready();
      read_register(LEAF_ID, data);
    end
    check_first_take();

    // both resets together, and overlapped in either order
    fork
      pulse_core_reset(8, 0.4);
      pulse_axi_reset(8, 0.4);
    join
    check_first_take();
    expect_reset_registers();
    fork
      pulse_core_reset(10, 0.3);
      begin
        wait_cycles(3);
        pulse_axi_reset(12, 0.7);
      end
    join
    wait_ready();
    fork
      pulse_axi_reset(9, 0.2);
      begin
        wait_cycles(2);
        pulse_core_reset(4, 0.6);
      end
      begin
        wait_cycles(1);
        write_register(LEAF_ID, 32'h12);
      end
    join
    check_first_take();
    read_register(LEAF_ID, data);

    end_of_run();
  endtask

  // AXI4-Lite access
  task automatic test_axi();
    int          response;
    logic [31:0] data;
    logic [31:0] value;
    logic [31:0] shadow;
    logic [31:0] written;
    logic [11:0] unmapped [12] = '{12'h024, 12'h028, 12'h03C, 12'h064, 12'h07C, 12'h080, 12'h0FC, 12'h200,
                                   12'h400, 12'hFFC, 12'h005, 12'h102};
    logic [11:0] writable [6] = '{LEAF_ID, GAP, TICK, ELIGIBLE, DECAY, AGING};
    logic [31:0] masks [6] = '{32'h7F, 32'h1FFF, 32'hF, 32'hFFFF, 32'h0F0F_FFFF, 32'hFFFF};
    logic [11:0] read_only [6] = '{ID, STATUS, INGRESS, FEEDBACK_RECEIVED, PATH_DESCRIPTORS + 12'h00C,
                                   PATH_METRIC + 12'h014};

    watchdog_cycles = 30000;

    // status during initialization
    wait_cycles(12);
    #(period * 0.6);
    rst_axi_n = 1'b1;
    rst_n = 1'b1;
    wait_cycles(20);
    expect_register(STATUS, 32'h1);
    wait_ready();

    // reset values
    expect_register(ID, 32'h4C42_0100);
    expect_reset_registers();
    expect_register(STATUS, 32'h0);
    expect_register(COUNTER_CLEAR, 32'h0);
    for (int a = 'h40; a <= 'h60; a += 4)
      expect_register(12'(a), 32'h0);
    for (int a = 'h100; a < 'h200; a += 4)
      expect_register(12'(a), 32'h0);

    // fields of every writable register
    foreach (writable[r]) begin
      write_register(writable[r], 32'hFFFF_FFFF);
      expect_register(writable[r], masks[r]);
      write_register(writable[r], 32'h0);
      expect_register(writable[r], 32'h0);
      value = random32();
      write_register(writable[r], value);
      expect_register(writable[r], value & masks[r]);
    end

    // byte strobes
    write_register(DECAY, 32'h0);
    shadow = 32'h0;
    for (int strobe = 0; strobe < 16; strobe++) begin
      value = random32();
      write_register(DECAY, value, 4'(strobe));
      for (int b = 0; b < 4; b++)
        if (strobe[b])
          shadow[8*b +: 8] = value[8*b +: 8];
      expect_register(DECAY, shadow & masks[4]);
    end

    // read-only registers ignore writes
    foreach (read_only[r]) begin
      read_register(read_only[r], data);
      write_register(read_only[r], ~data);
      expect_register(read_only[r], data);
    end

    // unmapped offsets
    foreach (unmapped[u]) begin
      expect_slverr(unmapped[u], 1'b1);
      expect_slverr(unmapped[u], 1'b0);
    end
    foreach (writable[r])
      read_register(writable[r], data);

    // write and read waiting together
    for (int i = 0; i < 4; i++) begin
      written = random32();
      fork
        write_register(GAP, written);
        read_register(GAP, data);
      join
      if (data !== (written & 32'h1FFF))
        fail($sformatf("read waiting beside a write returned %08h, expected %08h", data, written & 32'h1FFF));
    end
    for (int skew = -3; skew <= 3; skew++) begin
      data_skew_setting = skew;
      fork
        write_register(GAP, random32());
        read_register(GAP, data);
      join
    end
    data_skew_setting = 0;

    // response back-pressure and address/data skew
    for (int delay = -1; delay <= 5; delay++) begin
      response_delay_setting = delay;
      data_skew_setting = delay - 2;
      write_register(AGING, 32'(delay + 100));
      expect_register(AGING, 32'(delay + 100));
      fork
        write_register(TICK, 32'(delay + 3));
        expect_register(ID, 32'h4C42_0100);
      join
    end
    response_delay_setting = 0;
    data_skew_setting = 0;
    write_register(DECAY, 32'h0A03_0100);
    write_register(TICK, 32'd4);

    // counters under traffic, and clears that meet increments
    uplink_mode = UPLINK_RANDOM;
    auto_traffic = 1'b1;
    for (int i = 0; i < 40; i++) begin
      read_register(12'h040 + 12'(4 * random_below(9)), data);
      read_register(12'h100 + 12'(4 * random_below(64)), data);
      if (i % 5 == 4) begin
        response_delay_setting = i % 3;
        write_register(COUNTER_CLEAR, 32'h1);
        response_delay_setting = 0;
      end
    end
    read_register(INGRESS, value);
    write_register(COUNTER_CLEAR, 32'hFFFF_FFFE);
    write_register(COUNTER_CLEAR, 32'h1, 4'hE);
    read_register(INGRESS, data);
    if (data < value)
      fail($sformatf("INGRESS fell from %0d to %0d without a clear", value, data));
    for (int p = 0; p < 16; p++)
      read_register(PATH_METRIC + 12'(4 * p), data);

    // core reset alone during AXI traffic and during a transfer
    for (int k = 0; k < 10; k++) begin
      fork
        begin
          axi_write(LEAF_ID, 32'(k + 1), 4'hF, response);
          axi_read(GAP, response, data);
        end
        begin
          wait_cycles(k);
          pulse_core_reset(4 + k % 3, 0.3 + 0.05 * k);
        end
      join
      wait_ready();
      read_register(LEAF_ID, data);
    end

    // status during and after a self-test
    auto_traffic = 1'b0;
    wait_idle();
    bist_level = 1'b1;
    wait_cycles(20);
    expect_register(STATUS, 32'h2);
    bist_level = 1'b0;
    while (!dut_bist_done)
      @(sampled);
    expect_register(STATUS, 32'h4);

    end_of_run();
  endtask

  // self-test
  task automatic await_bist(output int unsigned start_edge);
    bist_level = 1'b1;
    @(sampled);
    while (!bist_start)
      @(sampled);
    start_edge = cycle + 1;
  endtask

  task automatic check_bist(int unsigned start_edge);
    while (cycle < start_edge + BIST_CYCLES + 2) begin
      @(sampled);
      if (cycle >= start_edge && cycle < start_edge + BIST_CYCLES && (dut_prs_ing_ready || dut_prs_egr_ready))
        fail($sformatf("ready high after edge B + %0d of a self-test", cycle - start_edge));
      if (cycle >= start_edge && cycle < start_edge + BIST_CYCLES && dut_bist_done)
        fail($sformatf("bist_done high after edge B + %0d", cycle - start_edge));
      if (cycle == start_edge + BIST_CYCLES && !(dut_bist_done && dut_prs_ing_ready && dut_prs_egr_ready))
        fail($sformatf("after edge B + %0d bist_done %0d readys %0d %0d", BIST_CYCLES, dut_bist_done,
                       dut_prs_ing_ready, dut_prs_egr_ready));
      if (dut_bist_fail)
        fail("bist_fail high");
    end
  endtask

  task automatic status_near(int unsigned edge_number);
    logic [31:0] data;
    while (cycle + 1 < edge_number)
      @(sampled);
    read_register(STATUS, data);
    read_register(STATUS, data);
  endtask

  task automatic test_bist();
    int unsigned start_edge;
    logic [31:0] data;

    watchdog_cycles = 20000;

    // a level held through reset and initialization starts nothing
    bist_level = 1'b1;
    start_up();
    wait_cycles(30);
    bist_level = 1'b0;
    if (dut_bist_done || model.bist_running)
      fail("bist_start held through reset started a self-test");

    // sustained workload
    write_register(GAP, 32'h0);
    write_register(AGING, 32'd16);
    uplink_mode = UPLINK_FULL;
    auto_hit_percent = 20;
    auto_feedback_percent = 100;
    auto_traffic = 1'b1;
    wait_cycles(300);

    // a start under traffic, and a second start during the test
    await_bist(start_edge);
    fork
      check_bist(start_edge);
      begin
        read_register(STATUS, data);
        bist_level = 1'b0;
        wait_cycles(100);
        bist_level = 1'b1;
        wait_cycles(3);
        bist_level = 1'b0;
        while (cycle < start_edge + BIST_CYCLES - 80) begin
          read_register(STATUS, data);
          wait_cycles(40 + random_below(40));
        end
        status_near(start_edge + BIST_CYCLES - 7);
      end
    join
    wait_cycles(400);

    // again, from a quiet pipeline with egress only and a visit on every edge
    auto_traffic = 1'b0;
    wait_idle();
    write_register(AGING, 32'd1);
    for (int i = 0; i < 40; i++)
      send_egress(egress_descriptor(7'(random32()), 4'(random32()), 3'(random32()), 1'b1, 4'(random32()),
                                    3'(random32())));
    await_bist(start_edge);
    fork
      check_bist(start_edge);
      begin
        wait_cycles(1);
        read_register(STATUS, data);
        status_near(start_edge + BIST_CYCLES - 6);
      end
    join
    bist_level = 1'b0;
    write_register(AGING, 32'd16);
    auto_traffic = 1'b1;
    wait_cycles(300);

    // core reset during a test, and a start during initialization
    await_bist(start_edge);
    wait_cycles(10);
    bist_level = 1'b0;
    wait_cycles(300);
    pulse_core_reset(4, 0.5);
    wait_cycles(40);
    bist_level = 1'b1;
    wait_cycles(10);
    bist_level = 1'b0;
    while (!dut_prs_ing_ready) begin
      read_register(STATUS, data);
      wait_cycles(random_below(30));
    end
    check_first_take();
    wait_cycles(20);
    if (dut_bist_done || model.bist_running)
      fail("bist_start during initialization started a self-test");
    wait_cycles(300);

    end_of_run();
  endtask

  // random traffic
  task automatic test_random();
    logic [31:0] data;

    watchdog_cycles = 20000;
    start_up();
    for (int burst = 0; burst < 12; burst++) begin
      auto_traffic = 1'b0;
      if (random_below(2) == 0)
        write_register(LEAF_ID, random32());
      case (random_below(4))
        0: write_register(GAP, 32'(random_below(4)));
        1: write_register(GAP, 32'(random_below(200)));
        2: write_register(GAP, 32'h1FFF);
        default: ;
      endcase
      if (random_below(2) == 0)
        write_register(TICK, 32'(random_below(9)));
      case (random_below(6))
        0: write_register(ELIGIBLE, 32'(16'd1 << random_below(16)));
        1: write_register(ELIGIBLE, random32());
        2: write_register(ELIGIBLE, 32'(random_below(20) == 0 ? 0 : 32'hFFFF));
        default: ;
      endcase
      if (random_below(2) == 0)
        write_register(DECAY, random32() & 32'h0F0F_003F);
      if (random_below(2) == 0)
        write_register(AGING, 32'(random_below(64)));
      auto_ingress_percent = 30 + random_below(71);
      auto_egress_percent = 30 + random_below(71);
      auto_hit_percent = random_below(100);
      auto_feedback_percent = random_below(100);
      uplink_mode = uplink_mode_t'(random_below(3));
      auto_traffic = 1'b1;
      for (int i = 0; i < 8; i++) begin
        wait_cycles(20 + random_below(40));
        response_delay_setting = int'(random_below(4)) - 1;
        data_skew_setting = int'(random_below(5)) - 2;
        read_register(12'h040 + 12'(4 * random_below(9)), data);
        read_register(12'h100 + 12'(4 * random_below(64)), data);
        if (random_below(16) == 0)
          write_register(COUNTER_CLEAR, 32'h1);
      end
    end
    end_of_run();
  endtask

  // counters past bit 18
  task automatic test_counters();
    int unsigned total;
    int unsigned decided;
    logic [13:0] length;
    logic [31:0] bytes;
    logic [31:0] data;
    logic [11:0] path_offset;

    // Path 9 alone is eligible and GAP is 0, so every descriptor starts a flowlet on it. The lengths keep
    // near the 14-bit maximum to carry PATH_BYTES past 2^32 in the same run.
    total = 262_400;
    path_offset = 12'(4 * 9);
    watchdog_cycles = total + 5000;
    start_up();
    write_register(GAP, 32'h0);
    write_register(ELIGIBLE, 32'h0000_0200);

    // both ports at every edge
    output_log.delete();
    bytes = '0;
    for (int i = 0; i < total; i++) begin
      length = 14'h3FFF - 14'(random_below(16));
      bytes += 32'(length);
      send_ingress(ingress_descriptor(random32(), 7'(random32()), length));
      send_egress(egress_descriptor(7'(random32()), 4'(random32()), 3'(random32()), 1'b1, 4'(random32()),
                                    3'(random32())));
    end
    wait_idle();

    // decisions at the output
    decided = 0;
    foreach (output_log[i])
      if (output_log[i][63:60] === 4'd9 && output_log[i][67] === 1'b0)
        decided++;
    if (decided != total || output_log.size() != total)
      fail($sformatf("%0d decisions, %0d on path 9, expected %0d on path 9", output_log.size(), decided, total));
    output_log.delete();

    // counts against the sent traffic
    expect_register(INGRESS, total);
    expect_register(EGRESS, total);
    expect_register(NEW_FLOWLETS, total);
    expect_register(FEEDBACK_RECEIVED, total);
    expect_register(HITS, 32'h0);
    expect_register(LIVE_EVICTIONS, 32'h0);
    expect_register(NO_PATH, 32'h0);
    expect_register(PATH_DESCRIPTORS + path_offset, total);
    expect_register(PATH_FLOWLETS + path_offset, total);
    expect_register(PATH_BYTES + path_offset, bytes);
    expect_register(PATH_DESCRIPTORS + 12'h020, 32'h0);
    expect_register(PATH_DESCRIPTORS + 12'h028, 32'h0);
    read_register(RESTARTS, data);
    read_register(FEEDBACK_SENT, data);

    // a clear of the high bits
    write_register(COUNTER_CLEAR, 32'h1);
    expect_register(PATH_DESCRIPTORS + path_offset, 32'h0);
    expect_register(PATH_BYTES + path_offset, 32'h0);
    write_register(ELIGIBLE, 32'hFFFF);

    end_of_run();
  endtask
