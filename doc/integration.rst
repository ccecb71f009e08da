silverweed-tdu integration notes
================================

The chip takes the decoder top ``tdu`` as one hard block. It contains eight placed instances
of the walker tile ``tdu_tile`` in two rows around a spine that holds the crossbar, the
dispatcher, the fill engine, the merge unit and the register port. Ports and registers are
defined in the silverweed-tdu interfaces document, and the sizes and budgets are derived in the
silverweed-tdu specification. Every figure below names the run that made it (runs index).

Revisions
---------

Both revisions have the same outline, pins, supply grid and clock tree.

.. list-table::
   :header-rows: 1

   * - Revision
     - ``core_clk``
     - Layouts
     - Sign-off
   * - base
     - 937.5 MHz (1,066.7 ps)
     - tile L14, top L14
     - SIGNOFF PASS in R8, release 1.1 (commit e42f2f7), and in R7; release 1.0 (tile L2, top L10) in R4
   * - ECO
     - 968.75 MHz (1,032.3 ps)
     - ECO rounds 1 and 2 on each
     - SIGNOFF PASS in R8, release 1.1 (commit e42f2f7), and in R7; release 1.0 in R4

Run R8 built these layouts from a fresh clone of commit e42f2f7 with ``make signoff``, and that
commit is release 1.1. It ran uninterrupted, every level of both revisions read SIGNOFF PASS,
and every own check passed. Run R7 (commit d6891f7) built the same layouts and recorded the same
sign-off figures; it failed only the scan shift check, whose chain tracer is mended at commit
27c7c5e (see Scan and test). The figures below name R7 where R8 measured the same.
Layout L14 is the current RTL's (second RTL freeze, commit 3d94976),
with the tile's edge fixed at 139.536 um. In its layout report the top reads setup +29.5 ps and
hold +13.4 ps, with 77,361 cells and no detailed-router violation. Release 1.0 (commit 27a0d39,
run R4) holds the first freeze's RTL in layouts L2 and L10 and stays buildable from its commit.

The ECO revision differs from the base in the core period and in the cells that its rounds resized
or moved. In run R7 the tile's rounds 1 and 2 changed 86 and 55 of its 35,470 instances (110
resized, 31 moved), and the top's round 1 changed 27 of its 85,931 (27 resized) and round 2 none.
Sign-off counts 0.444% of the tile's cells as changed and 0.035% of the top's. After the
rounds, flat timing across the hierarchy reads setup +8.5 ps at SS (a tile 5 parser register)
against the 6 ps that a round must reach, and hold +12.9 ps at FF. Floorplan, macros, pins and
clock tree are those of the base, which the sign-off check of the frozen table confirms, and each
ECO netlist is proved equal to its frozen netlist register by register (own checks of R7).
``cfg_clk`` and the shift mode stay at 100 MHz, and every top port budget keeps its share of the
period.

The views described below were written and read back in run R7, by the ``views`` and
``views-check`` steps of ``make signoff``, from R7's layouts of both revisions.

Views
-----

``make views`` writes both revisions of both levels into build/views/<base|eco>/<tdu_tile|tdu>/
from the routed results in build/. It runs no layout step and writes nothing outside
build/views. ``make views-check`` then reads every view back as the chip would. Both are steps
of ``make signoff`` and follow our own checks. The chip needs the top's set, and the tile's set
serves a flat analysis of the block. In run R7 ``make views`` took 110 s at a peak of 1.4 GB
and ``make views-check`` 879 s at 1.8 GB, beside the top's sign-off.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
     - Written from
   * - <level>.gds
     - layout, the top's with the eight tiles merged in (the SRAM cells are empty, see SRAM
       views)
     - the level's final GDS, the file that sign-off judges
   * - <level>.lef
     - abstract with outline, pins, supply pins and obstructions
     - the abstract that the top was laid out against (tile), the routed database (top)
   * - <level>_SS.lib, <level>_TT.lib, <level>_FF.lib
     - timing models of the functional mode
     - the routed database and its parasitics, one corner a session
   * - <level>_clock_arrival.txt
     - mean clock arrival at the level's own registers, by clock and corner (ps)
     - the routed database and its parasitics, one corner a session
   * - <level>.v
     - routed netlist, the top's with the tiles as instances of ``tdu_tile``
     - the level's final netlist
   * - <level>.spef
     - the router's extraction, one file for every corner
     - the level's final SPEF
   * - <level>_func.sdc, <level>_shift.sdc
     - constraints of the functional and the shift mode
     - the routed database and its parasitics, with the SS corner alone
   * - <level>.odb, <level>.def
     - routed database and its DEF
     - the level's routed database and final DEF

The base revision reads build/<level>/final, the routed database under
build/<level>/results/asap7/<level>/base and the constraints in constraints/. The ECO revision
reads build/eco/<level>/final, the database under .../eco and the patched functional
constraints in build/eco/constraints. It changes only the functional period, so its shift
constraints are those of the base. The top's views of a revision are written against the
tile's views of the same revision. The corners are ASAP7 SS (0.63 V, 100 C) for setup, FF for
hold and TT (0.7 V) for power.

Abstracts
~~~~~~~~~

The tile's abstract has its signal pins on M5 along the spine edge and its supply pins on its
M6 straps, where the top's M7 straps land. It obstructs M1 to M6 over the whole tile.

The top's abstract is written from the routed top with every layer that the top uses obstructed
over the whole die. The chip's bumps land on the top's M9 straps, but the top's supply
terminals hold only the edge stubs that the grid leaves. We therefore add every M9 strap to its
rail's pin in the session that writes the abstract. The abstract of L14 carries (run R7):

.. list-table::
   :header-rows: 1

   * - Pin
     - Layers
     - Shapes
   * - VDD (power)
     - M9 straps over the whole die, M8 strap ends at the east and west edges, M1 and M2 rail
       ends
     - 103 on M9, 122 on M8, 789 each on M1 and M2
   * - VSS (ground)
     - as VDD
     - 104 on M9, 122 on M8, 789 each on M1 and M2
   * - signals
     - M4 on the west and east edges, M7 on the north and south edges
     - 586 pins, 278 on M4 and 308 on M7

In release 1.0 the east strip's top row ran to the die's north edge, and its rails and the
grid's vias up to M7 ended 27 nm past it. From layout L11 on, the strip's rows end 2.16 um below
the edge, every shape of both levels lies inside its outline, and the routed-layers check fails
on one that does not.

Timing models and clock arrival
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each corner's model is written in a session of its own, because with several corners loaded
the fast model got the slow clock-to-output and hid hold misses. The model is written from the
functional constraints without their ``set_driving_cell`` lines, so that the model does not
count the port driver into every arc, and with ``scan_en`` and ``test_mode`` at 0. The model
writer leaves out the exceptions with ``-to``, that is the bounds between the two clocks and
from ``cfg_rst_n`` (see Constraints to carry). The chip must carry them in its own constraints,
and <level>_func.sdc holds them.

The models count from their clock pins, while the port budgets count from the mean clock
arrival at the level's own registers. A chip that times the block through its models must move
each port's budget by the mean arrival of its clock in <level>_clock_arrival.txt. An input then
launches that much later and an output is captured that much later. Paths between the two
clocks are bounded without clock latency and stay as they are. Timed from the clock pins
without that shift, the base models of L14 read -446.0 ps of setup (at ``res_tdata[74]``) and
-280.8 ps of hold (run R7), which is the shift and not a miss. The means of the top are given
under Clocks. The tile's registers see ``core_clk`` 265.9, 191.5 and 148.9 ps after its pin at
SS, TT and FF, in both revisions (run R7).

Constraints and parasitics
~~~~~~~~~~~~~~~~~~~~~~~~~~

The written constraints are the specification's without the layout's own margins
(``LAYOUT_INPUT_MARGIN`` and ``SCAN_EN_TIMED`` unset), so the fill port's inputs keep their whole
55% budget and ``scan_en`` is held at 0 in the functional mode. In the ECO revision the tile's
scan outputs have 230 ps more outside (specification, ECO revision). The constraints are
written from the routed database and its parasitics in a session with the SS Liberty alone.
Each port budget's reference is then resolved to one register clock pin, the one whose clock
arrives nearest the SS mean, so the files read without this repository. The same pin stands in
for the mean at TT and FF. The read-back measures it at each corner, as the midpoint of its early
and late arrival: on the top's base views of layout L14 the core clock's pin lies 0.0 ps from the
SS mean, 3.9 ps from the TT mean and 5.3 ps from the FF mean (both early), and the register
clock's 0.1, 0.2 and 0.1 ps. On the ECO views the core clock's pin lies 0.0, 1.2 and 2.0 ps from
the means (views-check of run R7). The port drivers carry no library name, so each corner takes its own cell.

We hand over the router's extraction. Sign-off extracts again and is not handed over. It read
the fill port's inputs up to 31 ps worse than the router (runs L6 and S11) and every other path
at most 2.3 ps worse (runs L7 and S12).

Read-back
~~~~~~~~~

``make views-check`` fails when a view is missing or empty, when a tool stops on a view, or when
a slack of the top's model is negative. It checks:

.. list-table::
   :header-rows: 1

   * - View
     - Read in
     - Checked
   * - abstract
     - the layout tool, with the technology and cell LEFs
     - one instance placed in a die 20 um larger on each side, every pin has a shape, VDD and
       VSS are power and ground (on M9 at the top), obstructions lie within the macro
   * - timing models
     - the timer, through a wrapper with one instance and a port for every pin
     - the cell links, its pins are those of the abstract, it has timing arcs
   * - the top's SS and FF models
     - as above, with the top's functional constraints on the wrapper
     - worst setup at SS and hold at FF against the mean arrival, at least 0 ps
   * - constraints of both modes
     - the timer, with the netlist, the SS Liberty and the parasitics
     - they read and constrain paths, with no helper of the flow defined

In run R7 all 12 files of each level and revision read back, and the top's models passed:

.. list-table::
   :header-rows: 1

   * - Revision
     - Setup at SS
     - Hold at FF
   * - base (L14)
     - +95.1 ps at ``fill_rdata[24]``
     - +44.3 ps at ``cfg_wdata[23]``
   * - ECO (L14 and rounds 1 and 2)
     - +90.5 ps at ``fill_rdata[93]``
     - +44.3 ps at ``cfg_wdata[23]``

These slacks cover the top's port paths only, with the router's extraction, and are not
sign-off figures. The read-back leaves out:

* The GDS, DEF and database. They are checked to be present and not empty, and no tool opens
  them. Sign-off judged the same layouts in run R7.
* The tile's models and every TT model. Their pins and arcs are checked, and they are not
  timed.
* The written constraints beyond setup at SS. Hold, TT and FF are not timed with them, and
  their slacks are not compared with sign-off.
* The clock arrivals, the netlist and the SPEF against sign-off. Each is read, and none is
  compared with sign-off's own extraction. The arrivals are set beside sign-off's by hand
  under Clocks.
* The abstract against the GDS. No routing and no rule check is run against the abstract.
* The shift mode in the models, which are written for the functional mode only.

Each check has been seen to fail on a bad input, on the views of the earlier layout L9:

.. list-table::
   :header-rows: 1

   * - Bad input
     - Seen
   * - the tile's abstract cut off halfway
     - the layout tool discards the LEF, and the check fails
   * - the tile's FF model missing
     - fails before any tool runs, naming the file
   * - the top's SS arrival raised by 183.4 ps
     - setup fails at ``fill_rdata[127]`` with -100.0 ps

Outline, pins and layers
------------------------

The block is 647.136 x 383.4 um (0.248 mm2) with its origin at the southwest corner. Its eight
tiles are 139.536 um square. The tile rows stand 2.16 um inside the north and south edges, the
99.90 um spine lies between them, and the 54 um strip on the east edge holds the merge unit's
output stage. The layout places each interface's pins inside the span below, and their exact
positions are in the abstract.

.. list-table::
   :header-rows: 1

   * - Interface
     - Edge
     - Layer
     - Pins
     - Span (um)
   * - trace ingress (``trc_valid``, ``trc_data``) and ``core_rst_n``
     - west
     - M4
     - 130
     - y = 143.7 to 239.6, the spine
   * - ``core_clk``
     - west
     - M4
     - 1
     - y = 190.6 to 192.6, the spine's middle
   * - fill port (``fill_``)
     - north
     - M7
     - 188
     - x = 153.2 to 288.7, over T5
   * - result stream (``res_``)
     - east
     - M4
     - 147
     - y = 54.0 to 381.4, the strip above the keep-out
   * - register port (``cfg_``, with ``cfg_clk`` and ``cfg_rst_n``)
     - south
     - M7
     - 80
     - x = 153.2 to 288.7, over T1
   * - test (``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``)
     - south
     - M7
     - 40
     - x = 153.2 to 288.7, over T1

Some outputs are constant by design. ``fill_araddr[4:0]`` is 0, ``fill_arlen``, ``fill_arsize``,
``fill_arburst`` and ``fill_arid[3]`` never change, and ``res_tkeep[7:0]`` is all ones.
``cfg_wdata[15:10]`` and ``fill_rid[3]`` are not read.

The tiles route signals on M1 to M6 and the top on M1 to M7. M8 and M9 carry the block's power
mesh only, with straps of 1.8 um at a 6.25 um pitch on each rail, so the two rails take more
than half of both layers over the whole die. The abstract obstructs M1 to M9 over the whole
outline but the keep-out below M8, and the chip must route no signal over the block on any layer. The chip's supply joins
the block at bumps on its M9 straps (see Supply). The strap and rail ends at the edges are
supply pins as well, but the drop figures take the bumps as the only supplies.

The keep-out for the chip's process monitor is 50 x 50 um at the southeast corner (x = 597.136
to 647.136 um, y = 0 to 50 um). The block has no rows in it, and a placement blockage and
routing obstructions on M1 to M7 hold it clear of cells and wires. The routed-layers check
holds each level's final DEF to that (no cell and no shape below M8 in the keep-out). It is a
step of ``make signoff`` for both revisions and passed on both in run R7. The block's M8 and
M9 straps run over the keep-out, and the VDD pad at (625, 25) um and part of the VSS pad at
(600, 50) um lie over it on M9. The chip reaches the monitor from the south or east edge below
M8. From layout L11 on, the abstract leaves the keep-out open on M1 to M7, with no obstruction
and no pin there, and keeps its M8 and M9 supply shapes. The read-back fails on any shape below
M8 in the keep-out, and does so on a copy of the abstract that obstructs M7 there. Release 1.0's
abstract obstructs M1 to M7 over the keep-out.

Supply
------

Each rail has a bump every 50 um in both directions, with VSS offset from VDD by half a pitch in
x and y. A bump is a 16 um pad on the M9 straps of its rail.

.. list-table::
   :header-rows: 1

   * - Rail
     - Bump centres (um)
     - Bumps
   * - VDD
     - x = 25 + 50i (i = 0 to 12), y = 25 + 50j (j = 0 to 7)
     - 104
   * - VSS
     - x = 50 + 50i (i = 0 to 11), y = 50 + 50j (j = 0 to 6)
     - 84

The layout writes this list (signoff/tdu_bumps.toml), and the drop analysis takes each bump as
points 4 um apart on every strap of its rail under the pad. The chip's bumps must stand on this
grid, because the drop figures below hold only for these bumps.

The power is sign-off's figure at TT:

.. list-table::
   :header-rows: 1

   * - Revision
     - Power
     - Current at 0.7 V
     - Run
   * - base
     - 273.9 mW
     - 391 mA
     - R7
   * - ECO
     - 279.7 mW
     - 400 mA
     - R7

The same current flows in each rail, so in the base revision a VDD bump carries about 3.8 mA and
a VSS bump about 4.7 mA on average. Each tile draws 33.12 mW (33.81 mW in the ECO revision, both
in run R7), so the tiles carry about 97% of the current, and the worst drop lies at a tile's
supply pins (``u_tile0`` in run R7). The top's own cells draw 8.95 mW. The SRAM power is an assumed figure (see SRAM views), so the
power, the current and the drop are estimates.

The specification's static drop limit is 3% of the supply on each rail, from the bumps to the
cells. It is shared between the levels because their drops add, 1% inside a tile and 2% at the
top. The top's figure is measured from the bumps as ideal supplies to the tiles' pins, and the
tile's from its pins to its cells.

.. list-table::
   :header-rows: 1

   * - Level
     - Revision
     - VDD
     - VSS
     - Run
   * - tile
     - base
     - 0.401%
     - 0.393%
     - R7
   * - tile
     - ECO
     - 0.412%
     - 0.403%
     - R7
   * - top
     - base
     - 1.040%
     - 1.467%
     - R7
   * - top
     - ECO
     - 1.062%
     - 1.498%
     - R7

The base block therefore drops at most 1.86% on VSS and 1.44% on VDD, which leaves at least
1.14% of the 3% unused. The figures were made on the grid of L14, with at most 4 x 4 cuts at
each M8 and M9 crossing. The drop ahead of the bumps (package, bumps and the chip's own network)
lies outside these figures and is the chip's to budget.

Decoupling
~~~~~~~~~~

Neither level carries decap cells, and every free site holds filler (specification,
Decoupling). Decap was left out because the drop limits are static and no dynamic drop target
is set, because the kit's decap cells have no timing or power view, and because the ECO rounds
need the free sites for their buffers and larger cells. The chip must therefore decouple the
block from its own supply network, with on-die decap in the chip's fill around the block and
under its bumps and with package capacitance. It must be sized for the current above (about
0.4 A on each rail at 0.7 V) and for the clock-edge peaks that the chip's dynamic analysis finds
from the block's netlist, parasitics and activity. The views hold no activity file. Decap in the
spine's whitespace is left open (see Open items).

Clocks
------

The budget of every port counts from the mean clock arrival at the block's own registers of
that port's clock, at each corner. The chip's clock tree should therefore take the block's clock
pins as sinks with the insertion delays below, and balance the chip's registers on the block's
ports against them, so that each side of a port keeps its share of the period.

.. list-table::
   :header-rows: 1

   * - Clock
     - Pin
     - Period
     - Mean arrival, SS
     - TT
     - FF
   * - ``core_clk``
     - west, M4
     - 1,066.7 ps (base), 1,032.3 ps (ECO)
     - 592.9 ps
     - 426.9 ps
     - 331.6 ps
   * - ``cfg_clk``
     - south, M7
     - 10,000 ps, asynchronous to ``core_clk``
     - 216.1 ps
     - 151.6 ps
     - 115.3 ps

The arrivals are those of the views of both revisions in run R7 (<level>_clock_arrival.txt),
with the router's extraction, and they are the figures to use with the models. Sign-off's own
figures for the base top in run R7 are 0.3 to 5.2 ps later (``core_clk`` 597.7, 432.1 and
336.6 ps, ``cfg_clk`` 216.4, 153.2 and 117.3 ps). In the shift mode both clocks run at 100 MHz.

Sign-off checks that every register on a port path is clocked close to the mean at every
corner. In run R7 that port skew read 23.6 ps at the top, against the specification's limit of
53.3 ps, and 15.9 ps in the tile. The clock skew was 67.6 ps at the top and 32.4 ps in the tile,
and the top's clock slew 37.3 ps at TT. The ECO top reads a port skew of 23.6 ps (run R7).

Port budgets
~~~~~~~~~~~~

A budget is the share of the period left outside the block, from the chip's register to the pin
or from the pin to the chip's register. For hold the block assumes 0 ps outside on every port.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Share
     - Base
     - ECO
   * - ``trc_valid``, ``trc_data``, ``core_rst_n`` (inputs)
     - ``core_clk``
     - 40%
     - 426.7 ps
     - 412.9 ps
   * - ``fill_`` inputs and outputs
     - ``core_clk``
     - 55%
     - 586.7 ps
     - 567.8 ps
   * - ``res_`` inputs and outputs
     - ``core_clk``
     - 50%
     - 533.4 ps
     - 516.2 ps
   * - ``cfg_`` and ``cfg_rst_n``
     - ``cfg_clk``
     - 45%
     - 4,500 ps
     - 4,500 ps
   * - ``scan_in[17:0]``, ``scan_out[17:0]``, ``scan_en``, ``test_mode`` (functional mode)
     - ``core_clk``
     - 40%
     - 426.7 ps
     - 412.9 ps
   * - ``scan_in[18]``, ``scan_out[18]`` (functional mode)
     - ``cfg_clk``
     - 40%
     - 4,000 ps
     - 4,000 ps
   * - every port (shift mode)
     - its own clock at 100 MHz
     - 40%
     - 4,000 ps
     - 4,000 ps

Inputs are timed with a ``BUFx4_ASAP7_75t_L`` driving each pin, and outputs with a load of
4 fF. The chip must drive every input at least that strongly and load every output with no
more, or time the boundary again through the models with its own drivers and wires. This
matters most at the fill inputs. Their pins stand a tile's height (about 140 um of M7) from
their first register, and sign-off read the ``BUFx4`` driving that wire as 76 ps (run S6). Every
input is registered at the edge of the unit that owns it, except ``res_tready`` and
``fill_arready``, which reach their output's valid flop in their own cycle.

Constraints to carry
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Constraint
     - Base, ECO
     - Reason
   * - ``set_max_delay -ignore_clock_latency`` between ``core_clk`` and ``cfg_clk``, both ways,
       with ``set_false_path -hold`` (functional mode)
     - one core period (1,066.7 ps, 1,032.3 ps)
     - The register port's handshake holds its data stable while the request and the
       acknowledge pass two-flop synchronizers.
   * - ``set_max_delay -ignore_clock_latency`` from ``cfg_rst_n`` to ``core_clk``, with
       ``set_false_path -hold`` (functional mode)
     - 45% of ``cfg_clk`` plus one core period (5,566.7 ps, 5,532.3 ps)
     - ``cfg_rst_n`` also feeds a synchronizer on ``core_clk``, which resets the core's copy of the
       configuration and, with the core reset, clears the fill port's slice.
       The input is asynchronous there and gets one core period past its ``cfg_clk`` budget.
   * - the same bounds between the clocks in the shift mode
     - 10,000 ps
     - No chain crosses between the clocks, and the functional crossings keep their bound.
   * - ``set_case_analysis 0`` on ``scan_en`` and ``test_mode`` in the functional mode
     -
     - ``scan_en`` changes only with the clocks slow, between shift and capture, and its trees
       through both levels would not fit one core period.
   * - ``set_case_analysis 1`` on ``scan_en`` and ``test_mode`` in the shift mode
     -
     - Every scan flop loads its scan input and the resets come straight from their pins.

``core_rst_n`` is asynchronous, but in the functional mode only its synchronizer's first stage
reads it, so it takes the trace port's budget.

Resets
------

``core_rst_n`` and ``cfg_rst_n`` are active low and asynchronous at the pins. Each is
synchronized in its own domain, asserted and released on its clock, and must be held for at
least four cycles of its clock with that clock running (about 4.3 ns for ``core_clk`` and 40 ns
for ``cfg_clk``). Either can be asserted alone, in any order (specification, Clocks and resets):

* ``core_rst_n`` alone clears the tiles and the top's core units. The ``cfg_clk`` registers keep
  their values.
* ``cfg_rst_n`` alone returns the ``cfg_clk`` registers and the core's copy of the configuration
  to their defaults. Segments already handed to tiles finish.
* After either ends, the register port copies the whole configuration into the core by one
  handshake. Until the copy completes, trace is dropped (counted in ``DROP_BYTES``) and
  core-side register accesses are not acknowledged. The host polls ``CFG_STATUS`` bit 0.

The fill port's slice is cleared only while both resets are asserted, so at power-on the chip
must assert both together, with both clocks running, for at least four ``cfg_clk`` cycles. Both
resets together are the fill port's AXI reset. The read slave must be reset with them or have no
burst outstanding, because the cleared slice would take a stale beat for the line of a later
miss. The host changes the program image only while ``core_rst_n`` is asserted, because the
cache is not coherent with memory. With ``test_mode`` at 1 the synchronizers are bypassed and
the tester drives the resets directly.

Scan and test
-------------

The block has 19 chains, each on one clock. The scan shift check traced these lengths in the
routed netlists of both revisions of run R8, and a pattern came out of every chain after its
length, within 8,694 shift cycles. The lengths add up to the 7,510 flops of the tile and the
17,010 of the top (specification, Cell counts). In run R7 the check had stopped on chain 16,
whose tracer did not take a clock inverter (``CKINVDCx20``) that timing repair had put on the
chain as an inverter; commit 27c7c5e mends the tracer.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flops each
   * - 0 to 15 (tile t holds 2t and 2t+1)
     - ``core_clk``
     - 3,755
   * - 16, 17
     - ``core_clk``
     - 8,438
   * - 18
     - ``cfg_clk``
     - 134

Scan flops have QN only, so a chain's polarity depends on its flops and inverters. The scan
shift check traces each chain's polarity, and the runs do not record it.

Shift runs both clocks at 100 MHz with ``scan_en`` and ``test_mode`` at 1. ``scan_en`` is also
the test enable of every clock gate. In the functional mode both must be held at 0. ``scan_en``
is not timed at the core period, so the tester changes it only with the clocks at the shift rate
or stopped. The shift mode is signed off with the functional mode (runs R7 and R8).

SRAM views
----------

Each tile holds six SRAMs, 48 in the block: the segment buffer and the two data macros
(``fakeram_256x128``), the result buffer (``fakeram_256x64``), the tag (``fakeram7_256x32``) and
the coverage slice (``fakeregfile_128x64``). Their views are the kit's stand-ins, with a typical
corner only and no layout.

* Timing: the tile's constraints derate the SRAMs by 10% early and late in place of the 5% OCV.
  Every path through an SRAM, and the SS and FF models that contain such paths, is therefore an
  estimate.
* Power and drop: the tile's sign-off limits take each SRAM at a fixed power, 2.5 mW for a
  ``fakeram_256x128``, 1.5 mW for a ``fakeram_256x64`` or ``fakeregfile_128x64`` and 1.0 mW for
  the tag, 11.5 mW a tile. The block's power, its current and the drop figures are therefore
  estimates.
* Layout: the GDS holds the 48 SRAM cells empty, as the merge allows for these cells. DRC and
  LVS judged the block without their contents.

Open items
----------

* Memories: real SRAMs must take the place of the 48 empty cells, and the block's timing, power,
  drop, DRC and LVS must then be judged again with their views.
* Release 1.0's abstract obstructs the keep-out, its GDS holds 27 nm of supply shapes past the
  north edge, and its RTL holds the five decode faults that the second freeze mends; release 1.1
  mends all three (runs, Decode faults, layout L14 and runs R7 and R8).
* Decoupling: the block has no decap and no dynamic drop analysis. Decap in the spine's
  whitespace, placed before detailed routing and kept out of the ECO's filler removal, is left
  open for a later revision.
* Test modes: only the functional and the shift mode are constrained. Capture, with
  ``test_mode`` at 1 and the resets from their pins, has no constraints of its own.
* Equivalence to the RTL: both levels are compared with ``scan_en`` and ``test_mode`` at 0,
  because scan is put in during layout. The scan shift check covers the chains instead.
* Surviving mutants: in the tile, four of 30 main mutants (three change no output, one changes
  only a timing that the specification leaves open) and one of 20 control mutants (no output
  changes) survive. At the top, only the coverage arbiter's grant order (timing only) survives.
  These are the counts of run R7, as in runs S17, S18, S21 and S22, after the walker case gained
  the segments that catch the parser's second release and tile 2's count of lines crossed. Runs
  R1 to R3 predate them and read one more survivor in each control draw.
* Testbench gaps: the ``line_buffer`` test reaches the replaced slot only through the walker's
  replacement order, and the one-``LOSS`` check of ``decode_gap`` also passes on the RTL before
  the mend. The walk-time check runs in the replay runs only, no timed case covers a far
  branch at entry 15 of the next line, the model's far-branch cost can loosen a budget by a cycle
  after a far branch at entry 7, no run bounds a walk that contends for a coverage slice, the
  back-pressure patterns depend on the simulator's seed, and only tile 7 decodes a four-byte
  target packet whose payload lies wholly in the next group in every run.
