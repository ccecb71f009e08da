silverweed-tdu hand-off views
=============================

Each level of the decoder, the tile ``tdu_tile`` and the top ``tdu`` with its eight tiles, is
handed over in both revisions, the 937.5 MHz base and the 968.75 MHz ECO revision. ``make views``
writes the views into build/views/<revision>/<level> from the routed results that are in build/
when it runs. It runs no layout step and writes nothing outside build/views. ``make views-check``
then reads every view back as an integrator would.

Views
-----

.. list-table::
   :header-rows: 1

   * - File
     - View
     - Written from
   * - <level>.gds
     - layout; the top's holds the eight tiles merged
     - the routed level's stream
   * - <level>.lef
     - abstract: size, pins with their layers, obstructions and supply pins
     - tile: the abstract that the top was laid out against; top: the routed database
   * - <level>_SS.lib, _TT.lib, _FF.lib
     - timing model at each corner
     - the routed database and its extraction, one corner a session
   * - <level>_clock_arrival.txt
     - mean clock arrival at the level's own registers, by clock and corner (ps)
     - the routed database, one corner a session
   * - <level>.v
     - routed netlist
     - the routed level
   * - <level>.spef
     - parasitics, one file for every corner
     - the router's own extraction
   * - <level>_func.sdc, <level>_shift.sdc
     - constraints of the functional and the shift mode
     - the timer, on the routed database
   * - <level>.odb, <level>.def
     - routed database and its DEF
     - the routed level

The base revision reads build/<level>/final, the routed database under
build/<level>/results/asap7/<level>/base and the constraints in constraints/. The ECO revision
reads build/eco/<level>/final, the database under .../eco and the patched functional constraints
in build/eco/constraints, which ``make -f flow/Makefile eco-src`` writes. The ECO revision changes
only the functional period, so its shift constraints are those of the base. The top's views of a
revision use the tile's views of the same revision (build/tdu_tile/views or
build/eco/tdu_tile/views). ``VIEW_SOURCE`` names another folder laid out like build/, and
``VIEWS`` another output folder.

Abstracts
---------

The tile's abstract has its signal pins on M5 along the spine edge and its supply pins on its M6
straps, where the top's M7 straps land. Its obstructions cover the whole tile on M1 to M6.

The top's abstract is written from the routed top with every occupied layer obstructed over the
whole die. The chip's bumps land on the top's M9 straps, but the top's supply terminals hold only
the edge stubs that the grid leaves (the ends of the M8 straps and of the M1 and M2 rails). We
therefore add each M9 strap to its rail's pin before the abstract is written, in that session
only. The top's abstract carries:

.. list-table::
   :header-rows: 1

   * - Pin
     - Layers
     - Shapes
   * - VDD (power)
     - M9 straps over the whole die, M8 strap ends at the east and west edges, M1 and M2 rail ends
     - 103 on M9, 122 on M8, 793 each on M1 and M2
   * - VSS (ground)
     - as VDD
     - 104 on M9, 122 on M8, 793 each on M1 and M2
   * - signals
     - M4 (result pins on the east edge) and M7 (north and south edges)
     - 586 pins

The M9 straps are 1.8 um wide at a 6.25 um pitch (specification, Top). Some M7 supply straps end
27 nm past the die's north edge, and the obstructions would follow them out of the macro's size.
They are cut back to the die in the abstract, so abutting blocks do not overlap. The GDS still
holds those 27 nm.

Timing models
-------------

Each corner's model is written in a session of its own, because with several corners loaded the
fast model got the slow clock-to-output and hid hold misses. The constraints are the functional
mode's without their ``set_driving_cell`` lines, because the model would otherwise count the
driver into every arc. ``scan_en`` and ``test_mode`` are held at 0. The model writer leaves out the
exceptions with ``-to`` (the bounds between the two clocks and from ``cfg_rst_n``), so they must
come from the integrator's constraints, and <level>_func.sdc holds them.

The port budgets count from the mean clock arrival at the level's own registers, with the port
drivers of the constraints, and the models count from their clock pins. An integrator who times
a level through its model must therefore move each port's budget by the mean arrival of its clock
from <level>_clock_arrival.txt: an input launches that much later, and an output is captured that
much later. Paths between the two clocks are bounded without clock latency and stay as they are.
The means on the routed results of both revisions:

.. list-table::
   :header-rows: 1

   * - Level, clock
     - SS
     - TT
     - FF
   * - tile, ``core_clk``
     - 243.0 ps
     - 172.1 ps
     - 132.4 ps
   * - top, ``core_clk``
     - 600.3 ps
     - 431.6 ps
     - 334.8 ps
   * - top, ``cfg_clk``
     - 228.8 ps
     - 162.7 ps
     - 123.7 ps

The ECO tile reads 0.1 ps later at TT and FF.

Parasitics
----------

The flow extracts one SPEF for each routed level, and sign-off likewise uses its own single
extraction for every corner. We hand over the router's extraction, which is the one that exists
in build/. Sign-off's extraction is not handed over. It read the top's port paths up to about
20 ps worse than this one (runs S5, S6 and L5).

Constraints
-----------

The constraints are the specification's: the layout's own margins are left out
(``LAYOUT_INPUT_MARGIN`` and ``SCAN_EN_TIMED`` unset), so the fill port's inputs have 55% of the
period and ``scan_en`` is held at 0 in the functional mode. The timer writes them from the routed
database with its extraction, with the slow corner alone loaded. Each port budget's reference is
then resolved to one register clock pin, so the files need nothing from this repository. The port
drivers carry no library name, so each corner takes its own cell.

With the fast corner loaded as well, the reference pin was chosen over both corners, and its
clock arrived about 46 ps after the mean at SS alone, so the constraints read the top's inputs
that much worse and its outputs that much better. The views are therefore written with one
corner.

Read-back
---------

``make views-check`` fails when a view is missing or empty, when a tool stops on a view, or when
a slack of the top's model is negative.

.. list-table::
   :header-rows: 1

   * - View
     - Read in
     - Checked
   * - abstract
     - the layout tool, with the technology and cell LEFs
     - one instance placed in a die 20 um larger on each side; every pin has a shape; VDD and VSS
       are power and ground, on M9 at the top; obstructions lie within the macro
   * - timing models
     - the timer, through a wrapper with one instance and a port for every pin
     - the cell links; its pins are those of the abstract; it has timing arcs
   * - the top's models
     - as above, with the top's functional constraints on the wrapper
     - worst setup at SS and hold at FF, against the mean arrival, at least 0 ps
   * - constraints of both modes
     - the timer, with the netlist, the SS Liberty and the parasitics
     - they read and constrain paths, with no helper of the flow defined

On the routed results of both revisions every view reads back and the top's models pass:

.. list-table::
   :header-rows: 1

   * - Revision
     - Setup at SS
     - Hold at FF
   * - base
     - +83.4 ps at ``fill_rdata[127]``
     - +52.0 ps at ``trc_data[3]``
   * - ECO
     - +83.9 ps at ``scan_in[14]``
     - +52.0 ps at ``trc_data[3]``

These figures cover only the top's port paths, since the model holds no path between registers
inside it, so they do not replace the sign-off figures. Timed from the clock pins without the
mean arrival, the same models read -512.4 ps (base, ``scan_out[14]``) and -282.8 ps of hold.

Each check has been seen to fail on a bad input:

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
