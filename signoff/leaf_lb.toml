include = ["signoff/leaf_lb.limits.toml", "signoff/leaf_lb.bumps.toml"]
design = "design.json"
# a flat block of about 90,000 cells: every tool gets three times its usual time
patience = 3

[files]
synth = "build/flow/synth/leaf_lb.v"
odb = "build/flow/final/leaf_lb.odb"
gds = "build/flow/final/leaf_lb.gds"

[[mode]]
name = "func"
sdc = ["constraints/leaf_lb_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/leaf_lb_shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["model/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["model/fakeregfile_64x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops and chains are inserted after placement; scan_en is held low in functional mode"

[[crossing]]
scheme = "reset"
from = ["rst_n", "rst_axi_n"]
modes = ["func"]
reason = "both resets are asynchronous at the port and pass a two-stage synchronizer on their own clock"

[[crossing]]
scheme = "other"
from = ["rst_n", "rst_axi_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers in shift mode, where the resets are held inactive"

[[crossing]]
scheme = "static"
from = ["test_mode"]
reason = "test_mode is tied by the chip test controller and changes only with the chip in reset"

# ports that the specification leaves unread or constant
[[allow]]
what = "unread_input"
names = [
  "prs_ing_desc[53]", "prs_ing_desc[54]", "prs_ing_desc[55]", "prs_ing_desc[56]",
  "prs_ing_desc[57]", "prs_ing_desc[58]", "prs_ing_desc[59]", "prs_ing_desc[60]",
  "prs_ing_desc[61]", "prs_ing_desc[62]", "prs_ing_desc[63]", "prs_ing_desc[64]",
  "prs_ing_desc[65]", "prs_ing_desc[66]", "prs_ing_desc[67]", "prs_ing_desc[68]",
  "prs_ing_desc[69]", "prs_ing_desc[70]", "prs_ing_desc[71]", "prs_ing_desc[72]",
  "prs_ing_desc[73]", "prs_ing_desc[74]", "prs_ing_desc[75]"
]
reason = "the block writes the overlay (bits 53 to 75) of every ingress descriptor, so the parser's overlay bits are never read"

[[allow]]
what = "unread_input"
names = [
  "prs_egr_desc[0]", "prs_egr_desc[1]", "prs_egr_desc[2]", "prs_egr_desc[3]", "prs_egr_desc[4]",
  "prs_egr_desc[5]", "prs_egr_desc[6]", "prs_egr_desc[7]", "prs_egr_desc[8]", "prs_egr_desc[9]",
  "prs_egr_desc[10]", "prs_egr_desc[11]", "prs_egr_desc[12]", "prs_egr_desc[13]",
  "prs_egr_desc[14]", "prs_egr_desc[15]", "prs_egr_desc[16]", "prs_egr_desc[17]",
  "prs_egr_desc[18]", "prs_egr_desc[19]", "prs_egr_desc[20]", "prs_egr_desc[21]",
  "prs_egr_desc[22]", "prs_egr_desc[23]", "prs_egr_desc[24]", "prs_egr_desc[25]",
  "prs_egr_desc[26]", "prs_egr_desc[27]", "prs_egr_desc[28]", "prs_egr_desc[29]",
  "prs_egr_desc[30]", "prs_egr_desc[31]", "prs_egr_desc[32]", "prs_egr_desc[33]",
  "prs_egr_desc[34]", "prs_egr_desc[35]", "prs_egr_desc[36]", "prs_egr_desc[37]",
  "prs_egr_desc[38]", "prs_egr_desc[39]", "prs_egr_desc[40]", "prs_egr_desc[41]",
  "prs_egr_desc[42]", "prs_egr_desc[43]", "prs_egr_desc[44]", "prs_egr_desc[45]",
  "prs_egr_desc[46]", "prs_egr_desc[47]", "prs_egr_desc[48]", "prs_egr_desc[49]",
  "prs_egr_desc[50]", "prs_egr_desc[51]", "prs_egr_desc[52]", "prs_egr_desc[67]",
  "prs_egr_desc[76]", "prs_egr_desc[77]", "prs_egr_desc[78]", "prs_egr_desc[79]",
  "prs_egr_desc[80]", "prs_egr_desc[81]", "prs_egr_desc[82]", "prs_egr_desc[83]",
  "prs_egr_desc[84]", "prs_egr_desc[85]", "prs_egr_desc[86]", "prs_egr_desc[87]",
  "prs_egr_desc[88]", "prs_egr_desc[89]", "prs_egr_desc[90]", "prs_egr_desc[91]",
  "prs_egr_desc[92]", "prs_egr_desc[93]", "prs_egr_desc[94]", "prs_egr_desc[95]",
  "prs_egr_desc[96]", "prs_egr_desc[97]", "prs_egr_desc[98]", "prs_egr_desc[99]",
  "prs_egr_desc[100]", "prs_egr_desc[101]", "prs_egr_desc[102]", "prs_egr_desc[103]",
  "prs_egr_desc[104]", "prs_egr_desc[105]", "prs_egr_desc[106]", "prs_egr_desc[107]",
  "prs_egr_desc[108]", "prs_egr_desc[109]", "prs_egr_desc[110]", "prs_egr_desc[111]",
  "prs_egr_desc[112]", "prs_egr_desc[113]", "prs_egr_desc[114]", "prs_egr_desc[115]",
  "prs_egr_desc[116]", "prs_egr_desc[117]", "prs_egr_desc[118]", "prs_egr_desc[119]",
  "prs_egr_desc[120]", "prs_egr_desc[121]", "prs_egr_desc[122]", "prs_egr_desc[123]",
  "prs_egr_desc[124]", "prs_egr_desc[125]", "prs_egr_desc[126]", "prs_egr_desc[127]",
  "prs_egr_desc[128]", "prs_egr_desc[129]", "prs_egr_desc[130]", "prs_egr_desc[131]",
  "prs_egr_desc[132]", "prs_egr_desc[133]", "prs_egr_desc[134]", "prs_egr_desc[135]",
  "prs_egr_desc[136]", "prs_egr_desc[137]", "prs_egr_desc[138]", "prs_egr_desc[139]",
  "prs_egr_desc[140]", "prs_egr_desc[141]", "prs_egr_desc[142]", "prs_egr_desc[143]",
  "prs_egr_desc[144]", "prs_egr_desc[145]", "prs_egr_desc[146]", "prs_egr_desc[147]",
  "prs_egr_desc[148]", "prs_egr_desc[149]", "prs_egr_desc[150]", "prs_egr_desc[151]",
  "prs_egr_desc[152]", "prs_egr_desc[153]", "prs_egr_desc[154]", "prs_egr_desc[155]",
  "prs_egr_desc[156]", "prs_egr_desc[157]", "prs_egr_desc[158]", "prs_egr_desc[159]"
]
reason = "an egress descriptor is read only for its overlay's source leaf, path, metric and feedback fields; its no-path bit and all other fields are not used"

[[allow]]
what = "unread_input"
names = ["axi_wdata[20]", "axi_wdata[21]", "axi_wdata[22]", "axi_wdata[23]", "axi_wdata[28]", "axi_wdata[29]", "axi_wdata[30]", "axi_wdata[31]"]
reason = "no configuration register has writable bits 20 to 23 or 28 to 31"

[[allow]]
what = "constant_output"
names = ["axi_bresp[0]", "axi_rresp[0]"]
reason = "the slave answers OKAY or SLVERR only, so bit 0 of each response is always 0"

[power]
mode = "func"
workload = "test=workload"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"

# ports that the specification's budgets leave out
[[timing.port]]
name = "bist_*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "clk_axi_en"
modes = ["func"]
input_ns = [0.0, 0.400]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0
