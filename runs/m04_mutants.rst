Mutation run m04
================

The decimation RTL changed the draw. ``signoff run signoff/akeley_asrc.toml --only
mutants`` on the RTL frozen at 906560f, with the bench of commit 35b30c8 (its
``reclass_shrink`` vector played in the ``ratemix`` run), caught 26 of 30 over all
modules and 19 of 20 in control logic. Both pass their bars (85% and 70%).

=====  ===========================  =============  =================  ==================
run    tree                         mutants (all)  mutants (control)  survivors
=====  ===========================  =============  =================  ==================
m04a   c81b4e0 + da57f30's change   26/30          19/20              0, 7, 13, ring
m04b   906560f, bench before        25/30          19/20              0, 7, 9, 13, 29,
       ``reclass_shrink``                                             100
m04c   906560f, bench 35b30c8       26/30          19/20              0, 7, 9, 13, 100
m05    400934a (lock registers)     26/30          19/20              0, 7, 9, 13, 100
=====  ===========================  =============  =================  ==================

Run m05 is ``signoff run --only lock,design,bench,coverage,mutants`` on a clean clone of
400934a, which registers the ``lock`` outputs: all five checks passed, with 99.80% of
lines and 99.56% of branches covered and the same survivors.

Commit da57f30 had taken out the scheduler's logic that marks a changed port's ring
fresh, after mutant 29 (that flag never set for port 0) survived the decimated runs. The
project changes no design to remove a mutant, so 906560f put the logic back, and the
vector ``reclass_shrink`` was written to catch it. Port 0 runs at 192 kHz in the 96 kHz
class in a 48 kHz house (f = 1, a ring of 162 slots) and goes to f = 2 (134 slots) at
house event 81, while its ring's write slot is 137. With the flag, the first ring write
after the clear goes to slot 0; without it the ring's writes run on into the S2 region.
A scratch copy of the scheduler without the flag for port 0 failed the vector with 40
errors from output frame 216.

Mutant 100 (control draw) holds ``frame_input`` at 1 where a frame write updates the
input region's newest index, so ``input_newest`` of the granted port, or of port 0 when
nothing is granted, takes that port's last taken count in every cycle. The index is read
only by the snapshot, which waits until no frame is waiting or being written, and by then
that count has always been written as an input, unless the frame was dropped at a change
of F or written while F was 0. Both of these leave the region ``fresh``, and only a real
input write clears the flag, which writes the index too. We found no input that shows
the mutant, and ``reclass_shrink``, ``reclass``, ``rxreset`` and ``decimate_house48``
still matched bit for bit on a scratch scheduler with the mutated line. It is listed as a
survivor with that reasoning, not proved equivalent.

Mutants 0, 7, 9 and 13 remove the reset of one flop each, as in run m03.
