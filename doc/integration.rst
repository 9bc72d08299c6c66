=============================
Akeley-ASRC integration notes
=============================

The Akeley-ASRC is one flat die, ``akeley_asrc``, 2,790 um square, in IHP SG13G2 with a
64-pad ring, a seal ring and fill. It converts four TDM input ports of four 24-bit
channels to the rate of a house word clock, does all its processing on one core clock
(MCLK, 115.2 MHz) and is set up over SPI. These notes are for the package, board and
test engineers. The ports, registers and board timing are specified in the Akeley-ASRC
interface document, and the design itself in the Akeley-ASRC specification. Figures
below name the run that measured them.

Supplies and pads
=================

The ring carries 40 signal pads and 24 supply pads, 16 a side. The supply pads come in
adjacent pairs, two core pairs and one I/O pair on every side, so there are eight core
pairs (VDD and VSS) and four I/O pairs (IOVDD and IOVSS). Positions count from south to
north on the west and east sides and from west to east on the north and south sides, as
in the pad list of the interface document (Pad ring), which also gives every bond pad's
centre.

======  =======================  =======================  ==================
Side    First core pair          Second core pair         I/O pair
======  =======================  =======================  ==================
west    1 VSS, 2 VDD             12 VDD, 13 VSS           7 IOVSS, 8 IOVDD
north   2 VSS, 3 VDD             12 VDD, 13 VSS           7 IOVSS, 8 IOVDD
east    2 VSS, 3 VDD             12 VDD, 13 VSS           7 IOVSS, 8 IOVDD
south   2 VSS, 3 VDD             12 VDD, 13 VSS           7 IOVSS, 8 IOVDD
======  =======================  =======================  ==================

The west side differs because ``mclk`` takes position 0 at the southwest corner and
``reset_n`` position 3. Only the VDD and VSS pads have a supply pin on their inner edge,
so the core ring (TopMetal1 and TopMetal2) is fed from those sixteen pads. IOVDD and
IOVSS feed the pad cells' I/O rails, which run round the ring through the abutted pad
cells, I/O fillers and corners. Every supply pad must be bonded, because the IR analysis
below assumes all sixteen core pads.

The core runs at 1.2 V and the pads at 3.3 V. Timing was checked at the kit's three
corners, 1.08 V and 125 C (pads at 3.0 V), 1.20 V and 25 C (3.3 V) and 1.32 V and -40 C
(3.6 V). In run r11 the chip drew 72.1 mW in the 192 kHz workload at the typical corner,
37.1 mW of it in the clock network and 2.4 mW in the pads. The static IR drop was
4.54 mV (0.38%) on VDD and 3.94 mV (0.33%) on VSS against the specification's 3% per
rail, with ideal supplies at the pads.

Bond pads are 70 um squares (``bondpad_70x70``) on a 131 um pitch. Their centres lie
105 um inside the die edge and run from 411 to 2,376 um along each side. The LEF
abstract among the hand-off views carries the same squares as pins on TopMetal2, with
VDD and VSS holding eight ports each and IOVDD and IOVSS four.

Inputs use ``sg13g2_IOPadIn`` and outputs ``sg13g2_IOPadOut16mA``. The timing assumes a
board that drives every input like the kit's ``sg13g2_buf_8`` (a 0.21 ns edge at the
``mclk`` pin in run r11's slow-corner report) and loads every output with 10 pF. An
output pad takes about 4.3 ns into 10 pF at the slow corner. The pad's own Liberty
limits (2.1 pF, 1.2 ns) lie below that load, so its outside pin is held to the range of
its delay tables instead, which ends at 15 pF, so a board load must not exceed 15 pF.

MCLK
====

MCLK enters on the west side at position 0, next to the southwest corner. It clocks
7,160 of the 8,046 flops and all eight SRAMs, and in test mode it replaces every other
clock. It must provide:

* 115.2 MHz, 2,400 times 48 kHz. The SDC times it at 8.680 ns with a 50% duty cycle.
  The narrowest pulse-width margin in run r11 was 3.315 ns, at the slow corner.
* A period jitter within the 0.26 ns setup uncertainty that every clock carries in the
  SDC (50 ps for hold).
* A clock that runs whenever the chip does anything, including while ``reset_n`` is
  low and during every SPI access (writes and read requests cross into MCLK, and a read
  is answered within 400 ns).

The sample-rate ratios are quotients of two intervals counted in MCLK cycles, so MCLK's
frequency error cancels out of the conversion. Its frequency still sets the frame
budget. A 192 kHz house frame is 600 cycles, the engine needs at most 580 of them, and at
the specification's house tolerance of 192 kHz + 1,000 ppm 19 cycles are left for the
hand-over to ``house_bclk`` (Akeley-ASRC specification, Frame schedule). A slower MCLK
eats into those cycles and ends in overruns.

Insertion from the pad to every flop and SRAM clock pin, the SRAM pins' lead on the flop
mean and the skew, at the slow and fast corners, are in ``runs/release_clock.txt``
(``make release-reports`` on the sign-off run's parasitics), against the specification's
0.6 ns of skew and 3.5 ns of insertion.

Power-up
========

After the supplies are up, a host brings the chip into service in this order. The
registers and their fields are in the interface document (Registers).

1. Hold ``reset_n`` low for at least 2 us with MCLK and every bit clock running, with
   ``test_mode`` and ``scan_en`` at 0. ``spi_cs_n`` must be high while ``reset_n``
   rises, because the SPI shifter's reset is released directly and not through a
   synchronizer.
2. After the release the engine clears the four sample banks in 512 MCLK cycles
   (4.4 us), while ``STATUS`` bit 16 reads 1. A read of ``ID`` (0x00) returns
   0x41535243 and shows that the SPI link works.
3. Load the coefficients. The banks hold no defined value after power-up, although a
   later ``reset_n`` keeps them. With ``RUN`` and ``ENGINE_RESET`` both 0, as after
   reset, write ``COEF_ADDR`` (0x14) once with 0 and then, for each of the 2,048
   entries, h[m] to ``COEF_LO`` (0x15) and s[m] to ``COEF_HI`` (0x16). The table is the
   prototype of the specification (Prototype), 2,048 words ``{s[m], h[m]}`` in entry
   order as ``model/prototype.py`` writes it. The 4,097 transfers of 40 bits take about
   8.6 ms at 20 MHz with the minimum 100 ns between transfers. The table can be read
   back through ``COEF_HI`` and ``COEF_LO`` for a check.
4. Set each context's rate class in ``RATE_CLASS`` (0x12). For example 0x2AA puts all
   five contexts, the four ports and the house, at R = 4 (176.4 or 192 kHz). A port
   above the house's class is decimated, and its outputs stay zero until its history
   has filled after this write (Conversion delay below).
5. Either let the contexts acquire, or write them locked. After reset every
   ``CTX_ENABLE`` bit is 1 and every context starts from its first two update events.
   Outputs are enabled after 64 good updates (1.3 ms at 48 kHz), and ``lock[p]`` rises
   with the switch to 2 Hz 4,096 updates later (85 ms at 48 kHz). To start locked
   instead, clear the context's ``CTX_ENABLE`` bit, write its fields 0 to 11 with
   ``preset``, ``enable`` and ``track`` set in ``STATE`` (0x00070000), and set the bit
   again. A decimated port's quotients are those of R / F samples per update. A port's outputs stay zero until the house context is running and enabled as
   well.
6. Write ``CONTROL`` = 0x00001F01, which sets ``RUN`` with every context enabled (SPI
   bytes 0x01, 0x00, 0x00, 0x1F, 0x01). Output frame f then carries the result of house
   event f - 1.

A bit clock that starts after ``reset_n`` has risen leaves its domain in reset until two
of its own edges have passed the domain's reset synchronizer, so a late port does no
harm. The SPI master must also keep to the rules that the constraints rely on. SCK is
low when ``spi_cs_n`` falls, ``spi_cs_n`` falls at least 10 ns before the next SCK
rising edge, and no SCK falling edge comes within 35 ns of the fall. The testbench
asserts these on every transfer.

Conversion delay
================

A port at or below the house's rate class is converted with a delay of 66 input samples
plus one house frame, as in release 1.0. A decimated port adds the delay of its half-band
stages and keeps 66 samples after decimation, so the delay from an input's word clock
edge to the output frame that carries it is:

==========  ===========  ====  =============  ================
Port (kHz)  House (kHz)  F     Delay (ms)     Release 1.0 (ms)
==========  ===========  ====  =============  ================
88.2        44.1         2     2.007          0.771
88.2        48           2     2.005          0.769
96          44.1         2     1.846          0.710
96          48           2     1.844          0.708
176.4       44.1         4     2.069          0.397
176.4       48           4     2.067          0.395
176.4       88.2         2     1.003          0.385
176.4       96           2     1.002          0.385
192         44.1         4     1.903          0.366
192         48           4     1.901          0.365
192         88.2         2     0.923          0.355
192         96           2     0.922          0.354
==========  ===========  ====  =============  ================

The model's ``LatencyTest`` measures every row within 0.002 ms. After a change of F,
including the first ``RATE_CLASS`` write after power-up, a decimated port's outputs
also wait for its history: 162 samples after decimation at F = 2 and 134 at F = 4
(1.7 ms for a 192 kHz port in a 96 kHz house, 2.8 ms in a 48 kHz house).

Board timing
============

The board budgets are those of the interface document (Board timing): inputs valid 5 to
15 ns after the launching BCLK falling edge, outputs valid within 12 ns of the house
BCLK falling edge into 10 pF, 10 ns setup and 5 ns hold for SPI inputs and MISO valid
20 ns after SCK falls. The same table lists the slack that run r11 leaves against each
budget. The smallest are 3.3 ns of setup on ``out_sdata`` at the slow corner and 2.3 ns
of hold on ``out_sdata`` at the fast corner. ``lock`` shows only 0.24 ns of setup,
because the status outputs are timed as MCLK outputs with no board delay, although they
are quasi-static levels. The asynchronous inputs (``reset_n``, ``mute`` and the
word clocks into the phase detectors) have no board budget, since each passes through a
two-flop synchronizer.

Test mode and scan
==================

With ``test_mode`` at 1 the chip has one clock. The test clock muxes replace every bit
clock and SCK by MCLK, every domain's reset follows ``reset_n`` directly, and the
control reset bits and the ``spi_cs_n`` reset of the SPI shifter are masked.
``reset_n`` therefore clears every flop in test mode and must stay high through shift
and capture. The clock gates take ``scan_en`` as their test enable, so every gated clock
runs while ``scan_en`` is 1.

Every flop is a scan flop, 8,046 in four chains, stitched after global placement in
order of clock domain and location. Where a chain passes between two domains that
capture on the same edge, a lockup latch (``sg13g2_dllrq_1``, named
``scan_lockup_<chain>_<k>``) follows the last flop of the first domain and holds its bit
while MCLK is high, so skew between the two trees cannot race it. A lockup latch adds no
shift cycle. The lengths below are those that the scan stitching reported in run r11.

=====  ================  ==================  =====  ===============
Chain  Input (pad)       Output (pad)        Flops  Lockup latches
=====  ================  ==================  =====  ===============
0      ``scan_in[0]``    ``scan_out[0]``     2,012  1
       (north 0)         (east 0)
1      ``scan_in[1]``    ``scan_out[1]``     2,012  0
       (north 1)         (east 1)
2      ``scan_in[2]``    ``scan_out[2]``     2,012  0
       (north 14)        (east 14)
3      ``scan_in[3]``    ``scan_out[3]``     2,010  7
       (north 15)        (east 15)
=====  ================  ==================  =====  ===============

``test_mode`` and ``scan_en`` are on the west side at positions 14 and 15. The first five
flops of chain 0 capture on the falling edge (the SPI MISO register and the four output
serializer flops), so ``scan_in[0]`` is sampled when MCLK falls. Every chain ends on an
MCLK flop next to its ``scan_out`` pad.

Shift runs at 25 MHz (40 ns). The ``shift`` mode times every tester input, ``scan_en``
included, as valid 5 to 15 ns after MCLK rises, and every output against an 8 ns output
delay, so ``scan_out`` must settle within 32 ns of the rising edge that launches it and
hold until the next rising edge. The mode leaves ``scan_en`` free, so the same
constraints time the capture cycles, including the paths between functional domains
that all run on MCLK in test mode, and the flow repaired their hold. Capture must
therefore run no faster than shift, at 25 MHz. Nothing has been timed at speed in test
mode, and a capture at 115.2 MHz would cross domains untimed.

The eight SRAMs are not in the chains and have no BIST. The coefficient banks can be
read back over SPI, and the sample banks are cleared and rewritten by the engine in
normal operation. The project writes no test patterns.

Hand-off views
==============

``make views`` writes every view of one build into ``$(BUILD)/views``. It takes the
parasitics from the sign-off run in ``SIGNOFF_OUT`` and times the Liberty models on them,
so it first checks, by the hashes in that run's report, that the run read this very
database and GDS, and stops otherwise. It fails when any view is missing, empty or cut
short, and ``make views-fails`` shows that on a missing database and on a truncated LEF
and an empty Liberty model. For run r11::

   make views BUILD=build/r10 SIGNOFF_OUT=build/signoff/r11

.. list-table::
   :header-rows: 1
   :widths: 34 50 16

   * - File
     - Content
     - Size in run r11
   * - ``akeley_asrc.gds``
     - chip GDS with seal ring and fill, a copy of the GDS step's output
     - 178.4 MB
   * - ``akeley_asrc.lef``
     - abstract: the die, the 40 signal pins and the four supply pins on the TopMetal2 bond pads, every layer obstructed
     - 8.4 kB
   * - ``akeley_asrc.v``
     - final netlist without supply pins
     - 8.9 MB
   * - ``akeley_asrc_pg.v``
     - final netlist with supply pins
     - 10.9 MB
   * - ``akeley_asrc_slow_1p08V_125C.lib``
     - timing model, ``func`` mode, slow corner
     - 31.6 kB
   * - ``akeley_asrc_fast_1p32V_m40C.lib``
     - timing model, ``func`` mode, fast corner
     - 31.6 kB
   * - ``akeley_asrc_slow_1p08V_125C.spef``, ``akeley_asrc_typ_1p20V_25C.spef``, ``akeley_asrc_fast_1p32V_m40C.spef``
     - parasitics of the slow, typical and fast corners
     - 80.3 MB each
   * - ``akeley_asrc_func.sdc``
     - ``func`` constraints as sign-off reads them
     - 1.2 MB
   * - ``akeley_asrc_shift.sdc``
     - ``shift`` constraints as sign-off reads them
     - 11.0 kB
   * - ``akeley_asrc_pads.rst``
     - pad list with bond pad centres (``scripts/pad_list.tcl``)
     - 6.4 kB
   * - ``source.txt``, ``manifest.txt``
     - database, GDS and sign-off run with their hashes, and the size and hash of every view
     - under 2 kB

The abstract, netlists, SDC and models are written by openroad in ``scripts/views.tcl``.
Both netlists leave out fill, I/O fill and corners, bond pads and antenna diodes, and
keep the supply pads. Each Liberty model is written in an openroad session of its own
with only that corner's libraries loaded, because with several corners loaded
``write_timing_model`` gives the fast model the slow delays. The models have the clocks
propagated through the built tree, and their worst internal slack matches the sign-off
run (slow +0.1436 ns setup, fast +0.0297 ns hold, run r11).

The SPEF files are the sign-off run's own extraction, copied. It extracts once with the
kit's rules, which are nominal only, and writes the slow and fast files with the
capacitance scaled by 1.12 and 0.88 (their ``*C_UNIT``). The SDC files are the committed
``func`` and ``shift`` constraints read the way sign-off reads them, with the tree built
and every clock propagated, and written back by ``write_sdc``. They no longer source the
sign-off helper, and their times are in ns and loads in pF, the units of the kit's
libraries.

The clock and timing excerpts for a release come from ``make release-reports``, which
writes ``runs/release_clock.txt`` and ``runs/release_timing.txt`` for the build and
sign-off run given. The clock excerpt runs the project's clock report at the slow and
fast corners on the sign-off parasitics. The timing excerpt takes the worst setup and
hold path of each mode and corner from the sign-off run's reports and measures every
port group against its board budget. The copies in ``runs/`` name, in their first line,
the run that made the layout (``make release-reports LAYOUT=...``), the database's hash
and the sign-off run that they read.

Sign-off status
===============

The chip is signed off only when ``make signoff`` ends with ``SIGNOFF PASS`` and the
project's own checks pass, all on one build. That build begins in an empty build folder
and has the release commit's stage inputs: it may be made by ``make signoff`` alone or by
the stage targets in turn (``make synth``, ``make floorplan``, ``make gds``) before it,
since a stage runs again whenever the content of its inputs differs from its key, never
on a date. ``make signoff`` then runs the whole sign-off and every own check of the
README's Build and test on that build, each beside its bad input, the hand-off views and
the release reports among them. The verdict of the latest whole run, its figures and its
commit stand in the README's targets table, every miss with its figure and cause in the
README's open list, and the run records in ``runs/``. The clock and timing excerpts in
``runs/release_clock.txt`` and ``runs/release_timing.txt`` name the layout's run in their
first line.

The release to hand off is release 1.4, run r43. Its build began in an empty folder with
the stage inputs of commit 3d5e539 and was made by ``make synth``, ``make floorplan`` and
``make gds``. On that build, one ``make signoff SIGNOFF_ARGS=--release`` in a clean
checkout of 9f98de5 (the same stage inputs) ended ``SIGNOFF PASS`` with 30 checks passed,
``lock`` and ``record`` among them, and every own check passed beside its bad input. Its
release reports were written again at 12ac75d with ``LAYOUT=r43``, which changes only
their first line. Release 1.3 (run r41) breaks the kit's recommended rule TM2.bR at its
core ring, whose VDD and VSS sides on TopMetal2 are 3 um apart; release 1.4 puts them
5 um apart. Release 1.2 (run r38) can write two frames of a decimated port into one slot
of its input region after a receiver reset, which release 1.3 mends.

Known limits
============

* Capture in test mode is timed at 40 ns only, so there is no at-speed test, and the
  SRAMs are covered by neither scan nor BIST.
* The IR check assumes ideal supplies at all sixteen core pads and leaves out the pads'
  own current, and IOVDD and IOVSS are not analysed. Each core pad has its own strap to
  the core ring, so the check's sources are the pads themselves.
* The board load on an output must stay within the pad's tables, at most 15 pF.
