Altona-DSR integration notes
============================

Altona-DSR is one flat hard block, ``altona_dsr``, placed eight times in the
image processor, once for each 1,024-pixel tap group. These notes give what the
chip level must provide and what it receives.

Release 1.2
-----------

Release 1.2 is a second functional ECO, on the layout of release 1.1. Pins,
outline, clock tree and the placement of every cell but 134 replaced gates are
those of 1.1; 16 new flip-flops join the peak picker's clock and its scan
chains (three chains grow, the longest to 259 flip-flops). The LEF and the
``shift`` SDC are byte for byte 1.1's. The ``func`` SDC keeps every delay and
uncertainty, and names another register's clock pin as the reference of the
port delays (``u_grad/high_top[19]$_DFF_P_/CLK`` in place of
``u_coef/clamped[2]$_SDFF_PP0_/CLK``; the two have the same latency within
0.01 ps). A chip level built on 1.1 reads the new Liberty views, netlist and
``func`` SDC. Figures from the views of run rel12g, against the committed 1.1
views, compared table by table:

.. list-table::
   :header-rows: 1

   * - figure
     - change from 1.1
   * - port setup and hold arcs
     - at most 7.56 ps at SS, 5.27 ps at TT and 4.21 ps at FF, all on the
       setup of ``s_axi_araddr[3]`` to ``s_axi_aclk`` (SS: 99.88 to
       106.81 ps, rise), whose read paths pass the peak picker's changed
       counters
   * - clock latency (``clk``, SS)
     - 239.69 to 239.70 ps at the latest register
   * - cell area in the views
     - 10,807.653 to 10,835.089 um2

In function, a bad frame that follows a well-formed frame with no gap no
longer restarts the column pass's tail (design review D5), a bad frame's
result may wait for a sequence that runs, at most 384 cycles after its end
(D6, specification section Peak picker), and frames that end while a
sequence waits share its result, with ``FRAMES`` and every frame number
counting every frame (D7). Well-formed streams give the outputs of 1.1.

Release 1.1
-----------

Release 1.1 is a functional ECO on the layout of release 1.0. Pins, outline,
clock tree and the placement of every cell but 14 replaced gates are those of
1.0, and the LEF and both SDC files are byte for byte 1.0's. A chip level built
on 1.0 reads the new Liberty views and netlist and needs no other change. The
patch adds small loads on nets near the changed logic, so the timing views
moved slightly:

.. list-table::
   :header-rows: 1

   * - figure
     - change from 1.0
   * - port setup and hold arcs
     - at most 0.30 ps (``scan_in[25]`` at SS), and at most 0.20 ps on the
       functional ports (``s_axi_araddr[2]`` at TT)
   * - clock latency (``clk``, SS)
     - 239.71 to 239.69 ps at the latest register
   * - cell area in the views
     - 10,805.961 to 10,807.653 um2

Clocks
------

.. list-table::
   :header-rows: 1

   * - pin
     - frequency
     - requirement at the block pins
   * - ``clk``
     - 1.0 GHz
     - the core clock
   * - ``s_axi_aclk``
     - 500 MHz
     - divided from ``clk`` at chip level; every rising edge aligned with a rising
       edge of ``clk``
   * - both
     - 100 MHz in scan shift
     - driven from the tester clock in shift mode

The two clocks exchange data in every cycle as one synchronous system, with no
synchronizers. The skew between the two pins must stay within 20 ps at every
corner. The block's constraints add those 20 ps to the setup and hold
uncertainty between the two clocks in both directions, so a larger skew at chip
level is not covered by the block's sign-off.

Resets
------

``rst_n`` (core) and ``s_axi_aresetn`` (register port) are synchronous, active
low, and can be asserted alone. Each must be held low for at least 16 cycles of
its own clock. Deassert them synchronously to their clocks, with the input
delays of the constraints (500 ps for ``rst_n``, 900 ps for ``s_axi_aresetn``).

Bring-up
--------

1. Hold both resets, then release ``s_axi_aresetn``.
2. Write ``THRESH``, ``MIN_SCORE``, ``MAX_LINES``, ``POS`` and ``STEP``. The core
   copies them while ``rst_n`` is low.
3. Release ``rst_n``. The banks are cleared in the first 140 cycles, and the
   first frame can start in the first cycle after the release.
4. Read ``RES_ANGLE`` (which takes a snapshot) and then ``RES_OFFSET``,
   ``RES_SCORE`` and ``RES_FRAME`` after each ``res_valid``, or use the ``res_*``
   ports directly.

Settings written later apply from the frame after the next frame end. ``POS``
acts only after a core reset or a ``reseed`` command.

Port timing
-----------

.. list-table::
   :header-rows: 1

   * - ports
     - budget inside the block
     - against
   * - ``pi_*``
     - input delay 450 ps
     - ``clk``
   * - ``po_*``
     - output delay 500 ps
     - ``clk``
   * - ``res_*``
     - output delay 550 ps
     - ``clk``
   * - ``s_axi_*``
     - 900 ps each way
     - ``s_axi_aclk``
   * - ``rst_n``
     - input delay 500 ps
     - ``clk``
   * - ``scan_*``
     - 500 ps in functional mode, 5 ns in shift
     - ``clk``

Every input is registered beside its pin and every output leaves from a
register beside its pin. Inputs are timed with a ``BUFx4_ASAP7_75t_L`` driver,
outputs with a 10 fF load.

Pins and floorplan
------------------

The die is 180.144 x 114.480 um. Pixels enter on the west edge and deskewed
pixels and results leave on the east edge, all on M4. The clocks, resets,
register port and scan ports are on the south edge on M5. The abstract (LEF)
gives every pin's layer and position.

.. list-table::
   :header-rows: 1

   * - edge
     - pins
     - layer
     - span along the edge
   * - west
     - ``pi_*`` (37)
     - M4
     - between the two line-buffer macros, 40 to 75 um from the south edge
   * - east
     - ``po_*``, ``res_*`` (116)
     - M4
     - between the two line-store macro rows, 40 to 75 um from the south edge
   * - south
     - ``clk``, ``s_axi_aclk``
     - M5
     - the gap between the vote-bank columns nearest the middle, 83 to 101 um
       from the west edge
   * - south
     - ``s_axi_*`` (99)
     - M5
     - between the vote banks and the line stores, 109 to 137 um
   * - south
     - ``rst_n``, ``scan_en``
     - M5
     - between the line buffers and the banks, 10 to 41 um
   * - south
     - ``scan_in[i]``, ``scan_out[i]``
     - M5
     - each below the first and last flip-flop of chain ``i``, clear of the
       south macro row

Nothing in the block is drawn above M7. The abstract covers every layer from M1
to M7 over the whole block, with a window around each pin, so the chip level
routes no wire over the block. The block's parasitics and timing views hold only
under that rule.

Power
-----

The supplies are ``VDD`` and ``VSS`` (0.70 V). The block's grid ends in vertical
M7 straps of 0.544 um at a 6.48 um pitch, which the abstract gives as the supply
pins. The chip grid must feed each rail at M7 points on a 40 um lattice, each
point a pad of 16 um joined to every strap of its rail under it. The static drop
limit of 3% of the supply is shared between levels. The block takes at most
2.0%, measured from those points at the workload's activity, so the chip grid
above M7 must keep its own part within 1.0%.

Test
----

Every flip-flop is a scan flip-flop. Shift runs at up to 100 MHz on both clock
pins from the tester clock, with ``scan_en`` held high for the whole shift, and
``scan_en`` must be low in functional operation. While it is high, every clock
gate is open and the memory enables are held low, so a shift never writes a
macro. The constraints of the ``shift`` mode give 5 ns budgets to every port.

There are 32 chains of at most 251 flip-flops, each within one clock domain
(31 on ``clk``, one on ``s_axi_aclk``). ``scan_in[i]`` and ``scan_out[i]`` are
the ends of chain ``i``. After the clock tree is built, each chain's flip-flops
are ordered by the clock-tree leaf that drives them, so the order is known only
from the hand-off's chain list (``altona_dsr_scan_chains.txt``: chain, clock
domain, length, first and last flip-flop). Scan flip-flops in ASAP7 have an
inverting output, so the value that leaves a chain is the shifted pattern
inverted once for every flip-flop of the chain.

Hand-off
--------

``make views`` writes the views below into ``build/views`` from the final
database, after ``make gds``. The text views that the chip level reads are also
committed in ``views/`` and the sign-off shows them equal to the ones just
built. GDS, netlist and SPEF stay build products, and the release notes give
their checksums.

.. list-table::
   :header-rows: 1

   * - file
     - content
   * - ``altona_dsr.lef``
     - abstract: size, pins, M7 supply straps, obstructions on M1 to M7
   * - ``altona_dsr_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - timing views, each written in a session with that corner alone, from
       the functional constraints without the input driver and output load
   * - ``altona_dsr_func.sdc``, ``altona_dsr_shift.sdc``
     - constraints as written after the tree is built, every value resolved
   * - ``altona_dsr.v``
     - final netlist without fill and tap cells
   * - ``altona_dsr_ss.spef``, ``_tt.spef``, ``_ff.spef``
     - parasitics of the final layout, from the kit's RC rules (one set for
       all corners)
   * - ``6_final.gds`` (``build/flow``)
     - layout on the seven-metal stack
   * - ``reports/``
     - timing per mode and corner, power at the typical corner

The timing views leave out the derates of the block's constraints, the 10% on
the memory macro included, so the chip level applies its own. ``make
check-abstract`` compares each view's port arcs and clock latencies with flat
timing of the routed block, within 1 ps, and the abstract's pins and size with
the database.

The clock latency from each clock pin to the block's registers is given in the
views as the minimum and maximum clock-tree paths. The chip-level tree must
balance the block's clock pins with these values, so that the pin-to-pin skew
stays within 20 ps.

.. list-table::
   :header-rows: 1

   * - corner
     - ``clk`` rising edge
     - ``s_axi_aclk`` rising edge
   * - SS
     - 172.3 to 239.7 ps
     - 224.8 to 255.6 ps
   * - TT
     - 135.2 to 192.6 ps
     - 171.7 to 196.3 ps
   * - FF
     - 115.1 to 168.5 ps
     - 142.2 to 164.2 ps

A timing view holds one clock-to-output delay for each arc, the latest at its
corner, and a chip-level hold check reads that value too. In flat timing the
earliest clock-to-output of an output is smaller, because the minimum analysis
takes the cells' smaller pin capacitances and the faster slews that follow. At
FF the difference is up to 9.1 ps on the functional outputs and 14.2 ps on
``scan_out``. Paths from the block's outputs must therefore keep that much hold
slack at chip level, or be timed flat with the netlist and parasitics.

The flow builds its platform as a run-time copy of the installed ASAP7 platform
with M8, M9 and their vias removed (``tech/make_platform.py``), and
``tech/check_layers.py`` fails a GDS with any shape above M7.

Known faults
------------

Release 1.1 corrects the two input sequences that gave wrong results in release
1.0 (a bad frame whose ``pi_eof`` falls on an odd beat count, and a frame cut
short by ``pi_sof`` 20 to 25 beats into its second line right after a
well-formed frame). Three further sequences still give results that differ from
the reference model. Each needs frames that break the framing rules, so a sensor
interface that always sends whole frames never meets them.

.. list-table::
   :header-rows: 1

   * - sequence
     - effect
   * - a frame cut by ``pi_sof`` 19 to 27 beats into the first line after a
       well-formed frame
     - the cut frame's result comes about 360 cycles after the new
       ``pi_sof``, later than the frame gap
   * - two frames that both end while one frame-gap sequence runs
     - one result for the two, so the frame numbers and ``FRAMES`` of all
       later frames fall one behind
   * - a frame that follows a well-formed frame with no gap and ends with
       ``pi_eof`` early in its second line
     - the last output row of the well-formed frame starts late or is cut
       off, and is formed from the short frame's lines
