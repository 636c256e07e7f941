Route trial 17
==============

Route trial 17 is ``make signoff THREADS=12 SIGNOFF_ARGS=--record`` of
commit ``eaa3970`` from an empty build folder, in a detached checkout of its
own, started at 07:03 of the session. It was still in the route stage's
detailed route when these figures were read (3 h 52 min in), so nothing of
it has reached the ECO or sign-off, and the session ends before it can.

Synthesis to the tree gave route trial 15's figures to the last digit. The
global-route stage gave the scratch run's figures of route trial 16 on the
same margins (no overflow, 40.36% of the resource used, setup -169.50 ps and
hold -22.33 ps at the stage's end, 93,440 standard cells at 66%).

The detailed route (24 rounds at most, since the hold round routes the whole
block again) gave these violation counts after each round, the first four
equal to the scratch run's::

   0: 46,544   1: 20,172   2: 21,594   3: 5,040   4: 2,672   5: 1,801
   6: 1,416    7: 1,241    8: 930      9: 709     10: 560    11: 427
   12: 373     13: 291

Rounds 0 to 3 took 17 to 11 minutes each and rounds 4 to 13 about 4 to 6
minutes. Route trial 15's route stood at 100 after round 17.

Open
----

- The rest of the run: rounds 14 to 23, the ECO's two rounds (the hold
  round's whole-block route now has 64 rounds), the patches, sign-off and
  the views.
- At this rate a closing run of the repaired RTL takes more than the six
  hours that a session can give it: about 1 h 35 min to the detailed route,
  1 h 40 min for its 24 rounds, and another whole-block route in the ECO.
