Runs
====

Figures are at the slow corner (1.08 V, 125 C) with 5% OCV and 0.26 ns setup
uncertainty. Until the tree is built, clocks are ideal and hold is not meaningful. Runs
on a working tree name its time instead of a commit ("wt" in r12 and r15). From r08 on, slack is the worst of
``signoff run`` over modes and corners on its own extraction, DRC counts the deck's
markers and area is the standard-cell area in um2. r10 is c5751b1 with repair at global
route switched on; r11's DRC check timed out (t.o.), see ``r11_signoff.txt``. r12's
figures are from ``signoff run --only slack,electrical,clocks,parasitics``; r13 was
stopped after placement; r14 is a clean checkout, placed at c1fd730 with the same
inputs (``r12_floorplan.rst``). r15 was stopped in the repair after placement; r16 is the
ECO (``flow/eco.tcl``) on r14's routed database and r17 the ECO in a whole build, both
with the ECO's own extraction, which read exactly sign-off's figures on r14; r17 was
stopped before sign-off (``r15_eco.rst``). r18 is the first whole run with the ECO; its
routing check found the Min_Area markers that the ECO's second extraction had caused, and
its 6 DRC markers are ``M2.b``. r19 is the same build with that extraction gone: ``SIGNOFF
PASS`` (``r19_signoff.txt``), while ``make clock-report`` read 0.633 ns of MCLK skew
against 0.6. r20 is the ECO with the MCLK balance (``flow/eco_clock.tcl``) on r19's routed
database, judged by ``signoff run --only slack,electrical,clocks,routing``
(``r20_clock.rst``). r21 is the release build: a clean build whose routing equals r19's,
with the balance in its ECO; ``SIGNOFF PASS`` with ``--record`` and with ``--release``
(``r21_signoff.txt``), and every own check passes. r22 is 81e4c0d built from an empty
folder with the three flow files of 9e87982 and 791d810 (``r22_flow_fixes.rst``) up to
the final report, judged by ``signoff run --only slack,clocks``. r23 is the first build of release
1.1's decimation RTL, stopped in global routing after the tree step read -2.640 ns and
-1.892 ns on the flow's estimates; r24 is the tree step again on its placement with the
test muxes firm and the rebuffer chains taken out, carried on through global routing
(no overflow) and detailed routing; r25 adds the registered ``lock`` outputs and the
status registers at their pads (``r23_decimation_flow.rst``). r26 is release 1.1's
build from an empty folder at f1ed71e (``make signoff SIGNOFF_ARGS=--record``), whose
sign-off failed on setup (the loop filter's select path) and on the SPI register's port
skew in shift mode; r27 is the ECO with the test clock mux move on r26's routed database,
judged by ``signoff run --only slack,clocks,electrical,corners,parasitics``, and r28 the
fill stage onwards again in r26's folder at the next flow commit
(``r26_release_build.rst``). The slack of r23 to r25 is the flow's after the tree, on
placement estimates, and r23's area is synthesis's cell count; from r26 on it is
sign-off's. r28 ended ``SIGNOFF PASS`` with ``--record`` and with ``--release`` (at
c7b8130, ``r28_signoff.txt``) and was release 1.1's first sign-off. r29 is f5718a5 (the
flow of ddc3d77) built by one ``make signoff`` from an empty folder: every database equals
r28's and its sign-off passed 30 checks. r30 is 1fba6bc, the same netlist in a 2,056.32
um core (53.3% at the floorplan against r28's 54.9%), built by one ``make signoff
SIGNOFF_ARGS=--record`` from an empty folder; its sign-off failed ``electrical`` (two hold
delay cells over 300 fF) and ``clocks`` (port skew in shift mode 1.478 ns against 1.2)
(``r29_clean_builds.rst``). r31 is r30's route rebuilt from an empty folder at 1fba6bc
(the same ``5_2_route.odb`` as r32), with the ECO of 9c1ea6b and the rest of the flow,
judged by ``signoff run --only timing`` and then by a whole ``signoff run`` without
``--record``, which failed only ``record`` (r28's figures were still committed). r32 is
release 1.1: a clean clone of 9c1ea6b with an empty build folder running ``make signoff
SIGNOFF_ARGS=--record`` once, then ``signoff run --release`` on that build
(``r31_release_build.rst``, ``r32_signoff.txt``). r33 is the mended RTL of 9547f05
built from an empty folder and stopped after global routing, 1.1 ns worse than r30 at
every stage on the loop filter's paths, and r34 the same netlist with the loop filter
fenced west of the interpolator, stopped in the repair after placement
(``r33_mended_rtl.rst``). Their slack is the flow's, on its estimates. r35 is a clean clone
of 6fe79aa (the loop filter's back-unit adder kept as a module in synthesis) with an empty
build folder: through detailed routing at 6fe79aa, stopped in the ECO's reroute
(``GRT-0232``), then the ECO onwards again at 98d10b5 in the same folder, whose sign-off
failed ``slack`` on one hold path behind the ECO's split buffer (-0.023 ns). r36 is a clean
clone of 98d10b5 from an empty folder, stopped in detailed routing; its placement and tree
equal r35's bit for bit. r37 is r35's folder at f200895 (ECO onwards rebuilt with a hold
margin of 0.1 ns), whose sign-off failed hold on the same path by -0.103 ns, setup met; it
was stopped there. r38 is a copy of r35's folder at 657e9ef (ECO onwards rebuilt: a split net keeps
its loads and wire) running ``make signoff SIGNOFF_ARGS=--record``, then ``signoff run
--release`` on that build: release 1.2 (``r35_release_build.rst``, ``r38_signoff.txt``).
The sign-off runs of r35 and r37 were stopped before their end, and ``met`` stands for a
setup that passed without a recorded figure. r39 is a clean clone of 4d3ba4d (the
scheduler's slot mend) built from an empty folder to the GDS, its tree step stopped once
and run again from the same placement, and judged by ``signoff run`` without
``--record`` at 047c487 (``SIGNOFF FAIL``: setup and shift-mode hold). r40 is r39's
folder through the floorplan at 736eaf2 (the back adder gathered after global
placement), stopped in the repair after placement (``r39_slot_mend.rst``). r41 is a
clean clone of b6f8206 (the back adder in library cells) built from an empty folder, its
placement started again once from the same floorplan, with the ECO of 3bfe7d9 and judged
at 20b09ad by ``make signoff-run SIGNOFF_ARGS=--record`` and ``signoff run --release``:
release 1.3. r42 is r41's placement with the tree's repair to a 0.4 ns margin (9a893b7,
reverted by 9eee13a), stopped after the tree (``r41_back_adder.rst``). r43 is 3d5e539's flow
inputs (the ring's sides 5 um apart) built from an empty folder on a new machine,
judged by ``make signoff-run SIGNOFF_ARGS=--record``, then by one ``make signoff
SIGNOFF_ARGS=--release`` in a clean checkout of 9f98de5 on the same build: release 1.4
(``r43_ring_spacing.rst``).

=====  ==========================  ===========  ==========  ==========  ========  ========  =====  ===============
run    RTL / flow                  stage        WNS (ns)    TNS (ns)    hold      overflow  DRC    area (um2)
=====  ==========================  ===========  ==========  ==========  ========  ========  =====  ===============
r01    working tree 00:43          synthesis    --          --          --        --        --     57,663 cells
r02    working tree 00:43          placement    -3.11       --          --        --        --     --
r03    working tree 01:10          synthesis    --          --          --        --        --     52,430 cells
r04    working tree 01:42          placement    -0.23       -5.72       -0.50     --        --     --
r05    working tree 01:48          placement    -0.47       -13.93      --        --        --     --
r06    751886e / 9c099f2           placement    +0.40       0           -0.54     --        --     2,225,454
r07    751886e / 9c47d90           global rt.   -5.875      -645.8      -0.765    0         --     --
r08    751886e / 3653d1e           routed       -1.392      --          -0.137    0         0      --
r09    751886e / c5751b1           GDS          -1.561      -15.08      -0.027    0         1,220  1,150,300
r10    751886e / c5751b1 +         GDS          -1.212      -14.68      -0.029    0         --     1,150,800
r11    751886e / ba32f82           GDS          +0.144      0           +0.030    0         t.o.   1,156,400
r12    751886e / wt 15:40          routed       -1.090      --          -0.027    0         --     --
r13    751886e / aec2662           placement    --          --          --        --        --     --
r14    751886e / b402e74           GDS          -0.055      -0.055      +0.066    0         416    1,195,152
r15    751886e / wt 21:10          placement    -0.820      -167        --        --        --     --
r16    751886e / r14 database      ECO routed   +0.027      0           +0.069    0         --     --
r17    751886e / 5348ef2           ECO routed   +0.125      0           +0.017    0         --     --
r18    751886e / edca86f           GDS          +0.146      0           +0.015    0         6      1,194,900
r19    751886e / 072cb56           GDS          +0.146      0           +0.015    0         0      1,194,860
r20    751886e / e4cad98 (r19)     ECO routed   +0.172      0           +0.045    0         --     --
r21    751886e / 59b937c           GDS          +0.172      0           +0.045    0         0      1,194,871
r22    751886e / 81e4c0d +         final        -0.128      -0.128      +0.037    0         --     1,192,406
r23    906560f / 906560f           tree         -2.640      --          -1.892    --        --     73,993 cells
r24    906560f / r23 placement     routed       -1.899      --          +0.064    0         --     --
r25    400934a / 1a7fbb2           tree         -1.162      --          +0.151    --        --     --
r26    f1ed71e / f1ed71e           GDS          -0.174      -0.908      +0.031    0         0      1,330,343
r27    f1ed71e / 71dc77a (r26)     ECO routed   -0.084      -0.228      +0.030    --        --     --
r28    f1ed71e / ddc3d77 (r26)     GDS          +0.275      0           +0.050    0         0      1,330,414
r29    f1ed71e / f5718a5           GDS          +0.275      0           +0.050    0         0      1,330,414
r30    f1ed71e / 1fba6bc           GDS          +0.138      0           +0.031    0         0      1,339,588
r31    f1ed71e / 9c1ea6b (r30)     GDS          +0.241      0           +0.028    0         0      1,340,268
r32    f1ed71e / 9c1ea6b           GDS          +0.241      0           +0.028    0         0      1,340,268
r33    9547f05 / 9547f05           global rt.   -1.691      --          +0.030    0         --     --
r34    9547f05 / wt 04:23          placement    -4.764      --          --        --        --     --
r35    9547f05 / 6fe79aa           global rt.   -0.083      -0.55       +0.100    0         --     --
r35    9547f05 / 98d10b5 (r35)     GDS          met         --          -0.023    0         0      --
r36    9547f05 / 98d10b5           global rt.   -0.083      -0.55       +0.100    0         --     --
r37    9547f05 / f200895 (r35)     GDS          met         --          -0.103    0         --     --
r38    9547f05 / 657e9ef (r35)     GDS          +0.186      0           +0.081    0         0      1.3585e6
r39    4d3ba4d / 4d3ba4d           GDS          -0.631      -5.644      -0.030    0         0      1.3660e6
r40    4d3ba4d / 736eaf2 (r39)     placement    -0.878      --          --        --        --     --
r41    4d3ba4d / 20b09ad           GDS          +0.110      0           +0.037    0         0      1.3671e6
r42    4d3ba4d / 9a893b7 (r41)     tree         -0.561      -31.02      +0.029    --        --     --
r43    4d3ba4d / 3d5e539           GDS          +0.101      0           +0.063    0         0      1.3673e6
=====  ==========================  ===========  ==========  ==========  ========  ========  =====  ===============


Function runs (``signoff run --only lock,design,bench,coverage,mutants``):

=====  ========  =====  =========  ==========  ===============  ================
run    commit    bench  lines      branches    mutants (all)    mutants (control)
=====  ========  =====  =========  ==========  ===============  ================
m01    c99514c   12/12  99.4%      98.0%       19/30            18/20
m02    76a0502   12/12  99.4%      98.4%       26/30            19/20
m03    wt 15:26  12/12  --         --          26/30            20/20
m04    906560f   12/12  99.80%     99.56%      26/30            19/20
m05    400934a   12/12  99.80%     99.56%      26/30            19/20
m06    f1ed71e   12/12  99.80%     99.56%      26/30            19/20
m07    71e1dbb   12/12  99.805%    99.577%     27/30            18/20
m08    8f11f1c   12/12  99.806%    99.579%     26/30            18/20
=====  ========  =====  =========  ==========  ===============  ================

Records: ``r01_first_synthesis.rst``, ``r02_place_loop_state.rst``,
``r05_place_divider.rst`` (r04 and r05), ``r06_place.rst``, ``r07_stock_tree.rst``,
``r08_designed_tree.rst``, ``r09_first_signoff.rst`` (r08 routed to r11),
``r11_signoff.txt`` (the whole sign-off run's verdict), ``r12_floorplan.rst`` (r12 to
r14), ``r14_signoff.txt``, ``r15_eco.rst`` (r15 to r19), ``r19_signoff.txt``, ``r20_clock.rst`` (r20 and r21), ``r21_signoff.txt``, ``r22_flow_fixes.rst``, ``r23_decimation_flow.rst`` (r23 to r25), ``r26_release_build.rst`` (r26 to r28), ``r28_signoff.txt``, ``r29_clean_builds.rst`` (r29 and r30), ``r31_release_build.rst`` (r31 and r32), ``r32_signoff.txt``, ``r33_mended_rtl.rst`` (r33 and r34), ``r35_release_build.rst`` (r35 to r38), ``r38_signoff.txt``, ``r39_slot_mend.rst`` (r39, r40 and m08), ``r39_signoff.txt``, ``r41_back_adder.rst`` (r41 and r42), ``r41_signoff.txt``, ``r43_ring_spacing.rst``, ``r43_signoff.txt`` (r43's ``--record`` run), ``r43_release_signoff.txt`` (r43's ``--release`` run), ``r38_release_clock.txt`` and ``r38_release_timing.txt`` (release 1.2's excerpts), ``r41_release_clock.txt`` and ``r41_release_timing.txt`` (release 1.3's), ``m01_mutants.rst`` (m01 and
m02), ``m03_mutants.rst``, ``m04_mutants.rst``, ``m07_mutants.rst``.
The pictures ``placed_r25.png`` (r25, release 1.1's netlist), ``placed.png`` (r19, whose placement r21 repeats bit for bit), ``cts.png`` (r07,
after the tree), ``routed.png`` (r21), ``routed_r28.png`` (r28), ``routed_r30.png`` (r30, the 2,056.32 um core) ``routed_r32.png`` (r32, release 1.1), ``cts_r33.png`` (r33 after the tree) ``routed_r38.png`` (r38, release 1.2) ``routed_r39.png`` (r39, release 1.3's RTL, not signed off) ``routed_r41.png`` (r41, release 1.3) and ``routed_r43.png`` (r43, release 1.4) are drawn by ``scripts/layout_picture.py``.
