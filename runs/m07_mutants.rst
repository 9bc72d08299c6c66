Mutation run m07
================

The mended RTL of 9547f05 (coefficient access beside the passes, receiver reset counts,
output results beside a played half) changed the draw. ``signoff run
signoff/akeley_asrc.toml --only lock,design,bench,coverage,mutants -j 4`` on 71e1dbb,
whose RTL is that of 9547f05, passed all five checks:

=========  =========================================================================
check      result
=========  =========================================================================
bench      21 of 21 items (12 runs), 94 s
coverage   99.805% of lines (1,535 of 1,538), 99.577% of branches (707 of 710)
mutants    all: 27 of 30 caught, 3 others proved equivalent (bar 85%); control: 18
           of 20 caught (bar 70%); 526 s
=========  =========================================================================

Survivors 0, 7 and 13 remove the reset of one flop each, as in run m03, and control
mutant 100 is the one described in ``m04_mutants.rst``. Mutant 9 of earlier draws is not
drawn this time.

Control mutant 103 holds ``clearing`` at 0 in the scheduler's ``zero_skip``, so the
counts that a receiver reset owes while the engine's bank clear runs are written as zero
frames right after the clear instead of being skipped. We expect no output to show it. At
f = 0 the zero lands in a slot that the clear has already zeroed. At a decimated port
every region is ``fresh`` after the clear, so the extra zero becomes the oldest entry of
the input region, and the passes and kernels address samples from the newest index, so
the newer samples keep their places and the extra half-band output is computed from
zeros. A differential run compared the chip with and without the mutant on five stimulus
files written for it (not committed): engine resets while a receiver reset is held, a
receiver reset set inside the clear, both bits set or released in one write, at f = 0, 1
and 2 in 192, 96 and 48 kHz houses, and a rate class change inside the engine reset, 45
episodes in all. A probe inside the chip showed the mutant writing extra zero frames in
38 of them, and all 11,370 output frames and 128 status and counter reads were the same
in both. The power-up clear after ``reset_n`` and other rate mixes were not run. The
mutant is listed as a survivor with that reasoning, not proved equivalent.
