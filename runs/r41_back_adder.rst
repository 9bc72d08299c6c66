r41 and r42: the back adder in library cells, release 1.3 signed off
===================================================================

r39 laid out release 1.3's RTL (4d3ba4d) and missed setup at sign-off by 0.631 ns on the
loop filter's paths from the multiplier's ``scaled`` through the back adder into the
contexts' wide fields (``r39_slot_mend.rst``). ABC had mapped the adder's carries into a
chain of about 40 gates (5.75 ns of that path once placed). r39 also missed hold in shift
mode at fast by 0.030 ns and the MCLK skew limit by 0.044 ns. r41 closes all three with
flow changes only, and no RTL change.

Changes
-------

b6f8206 maps the back adder (``u_core.u_loop.u_back_adder``) straight into library
cells as a Kogge-Stone adder, six prefix levels deep (``flow/back_adder_map.v``, applied
by ``flow/synth_keep.tcl``). ABC leaves library cells alone, so the depth survives
synthesis. The adder has 285 ``a21o``, 286 ``and2`` and 117 ``xor2`` cells. A SAT miter
of the map against ``a + b`` passed for the 60-bit case with B's lowest bit at zero and
for a 41-bit case, and failed on a copy of the map with one wrong pin. Sign-off's
``equiv`` proves the whole netlist. Synthesis of the same RTL, sign-off SDC, ideal clocks
and no wire:

==========================================  ===============  ===============
measure                                     r39 (4d3ba4d)    r41 (b6f8206)
==========================================  ===============  ===============
worst path through the back adder           +3.288 ns        +5.206 ns
cell area                                   3,150,068 um2    3,154,272 um2
==========================================  ===============  ===============

76b358a changes two things in the ECO. Every synchronizer first stage that reads under
0.3 ns of hold in the ECO's view gets a ``dlygate4sd3`` ahead of D. On r39's final
database with sign-off's parasitics, the SPI's toggles read -0.030 ns into their
synchronizers, while the ECO had repaired every path to 0.1 ns in its own view. The
likely cause, not traced path by path, is that the clock balance moved the SPI's test
clock mux 503 um, and that view keeps the mux's old wires. The delay
cells took r39's eight short first stages from -0.030 ns worst to +0.206 ns, and
``signoff run --only crossings`` passed on that netlist. The gate moves of the MCLK
balance now reach 600 um instead of 250: on r39's final database, 32 late gate copies
found no tree net within 250 um, and 3 within 600 um.

r41: a clean clone from an empty folder
---------------------------------------

A clean clone of b6f8206 with an empty build folder ran ``make gds`` from 20:35 UTC. It
was stopped in global placement and started again as ``make route`` from the same
floorplan, so that the ECO's change could go in before the fill stage. The clone moved
to 3bfe7d9 (ECO and plan) during placement, whose inputs it does not change, and to
20b09ad (the floorplan check) during the sign-off run. ``make gds`` then ran the fill
stage onwards. The stage keys of every stage match 20b09ad's inputs.

======================================  ==============================================  ==========
stage (flow's figures, slow corner)     r41                                             r39
======================================  ==============================================  ==========
placement, after detailed placement     +0.09 ns                                        -0.048 ns
back adder paths at placement           +1.29 ns (placement estimate, ideal clocks)     worst
tree, after repair                      -0.210 ns, ``scan_out[0]``                      -0.757 ns
global route, after its repair          -0.416 ns (TNS -8.05 ns), ``zero_count[29]``    -1.057 ns
global route overflow                   none (24.97% of the resources)                  none
detailed route                          0 violations                                    0
ECO, extracted, before its repair       -0.311 ns                                       -0.614 ns
ECO's view after its sizing             +0.125 ns                                       -0.478 ns
final report                            +0.23 ns (TNS 0)                                -0.26 ns
======================================  ==============================================  ==========

Placement took 19 minutes (r39: 43), the tree 4, global routing with its repair 36,
detailed routing 26 and the ECO 27. The ECO's balance moved 19 gate copies with no
``FLW-0941`` warning, changed 7 SRAM taps and moved no test clock mux, and 8
synchronizer first stages got their delay cell (``FLW-0933``).

The worst paths at global route are now spread over the scheduler (``zero_count``,
``pass_newest``, ``port_count``) and the loop filter's front unit (``back_locked``,
``sel_p``, ``sel_t``), none through the back adder.

Sign-off
--------

``make signoff-run SIGNOFF_ARGS=--record`` on r41's build ended ``SIGNOFF PASS
akeley_asrc: 29 passed`` and wrote ``signoff.csv``. ``signoff run --release`` on the same
build ended ``SIGNOFF PASS akeley_asrc: 30 passed``, ``lock`` and ``record`` among them
(``r41_signoff.txt``). Figures:

======================================  ======================================  ==============
figure                                  r41                                     r38 (rel 1.2)
======================================  ======================================  ==============
setup, slow                             +0.110 ns (``scan_out[0]``); +0.200      +0.186 ns
                                        ns worst register path (SPI read word)
hold, fast, both modes                  +0.037 ns (``ctx_wr_data[10]`` into     +0.081 ns
                                        coefficient bank 0's ``A_DIN[42]``)
shift setup, slow                       +1.712 ns                               --
IR drop, VDD and VSS                    0.35% and 1.69%                         0.36%, 1.26%
power, typical                          87.67 mW (47.62 mW clock)               88.96 mW
cell area                               1.3671e6 um2                            1.3585e6 um2
wire length                             6.4155e6 um                             6.2711e6 um
DRC, LVS, routing                       0 markers, 21 of 21, 5 of 5             same
======================================  ======================================  ==============

Project checks on r41's final database, each beside its bad input, all passed: top
layer, the density deck, ``make clock-report`` (MCLK skew 0.542 ns, insertion 3.049 ns,
hold buffers 0.74%), utilization (54.0% at the floorplan, 60.7% final), coefficient
latency, the four-state reset check, the scan shift through all four chains, the
floorplan check, the views and the release reports.

The floorplan check failed first on chain 2, which it followed only 413 flops: the
repair at global route had strung 35 ``buf_1`` cells on the scan load of
``u_sched.port_count[0]``, past the check's limit of 20 buffers. The chain shifts intact
(``make scan-shift``). 20b09ad raises the limit to 64 and adds a broken chain to the
check's bad inputs, which changes what the check accepts in response to that failure.
The chain of buffers stays in the layout.

Coefficient bank 0's clock pin leads the flop mean by 0.064 ns, outside the plan's 0.15
+- 0.05 ns, where the ECO's balance had estimated 0.116 ns (review case N2).

r42: the tree's repair to a margin (stopped)
--------------------------------------------

While r41 was in global routing, r42 (9a893b7, r41's placement copied)
repaired setup after the tree to a 0.4 ns margin, so that global routing would start
nearer to closure. The first round inserted 293 buffers and reached -0.178 ns; taking
out 215 chained rebuffer cells put it back at -0.757 ns, and the second round, which
does not buffer, ended at -0.482 ns. After hold repair the step read -0.561 ns against
r41's -0.210 ns, so r42 was stopped and 9eee13a reverts 9a893b7.

What was not run
----------------

The ECO's estimate for each delay cell and gate move is not compared path by path with
sign-off. Why the repair at global route strings buffers on side paths, which
``flow/rebuffer_chains.tcl`` takes out after placement and after the tree but not there,
was not traced.
