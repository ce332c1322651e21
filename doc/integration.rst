Altona-DSR integration notes
============================

Altona-DSR is one flat hard block, ``altona_dsr``, placed eight times in the
image processor, once for each 1,024-pixel tap group. These notes give what the
chip level must provide and what it receives. Release 2.0 is the eight-bin
derivative (level ``altona_dsr8``), a new layout of its own with the ports,
clocks, resets, modes and constraints of release 1.2. Release 1.2 stays
available beside it. The sections from Clocks on hold for both releases unless
a table gives a figure for each.

Release 2.0
-----------

The derivative votes over eight angle bins in place of six, with two more vote
lanes and banks (fourteen 128x64 register-file macros in place of twelve), and
it corrects design review D8. Its views are committed in
``views/altona_dsr8/`` and hold the cell ``altona_dsr``, as release 1.2's do,
so a chip level reads one set or the other. Figures in this section come from
run rel20, the clean build of the release (commit a96c557).

At the ports the derivative differs from release 1.2 in three ways, and a
chip level or its software must allow for each:

.. list-table::
   :header-rows: 1

   * - item
     - release 1.2
     - release 2.0
   * - ``ID`` register
     - 0x44535206
     - 0x44535208 (``N_BINS`` in bits [7:0])
   * - ``res_valid`` after a frame's end with no running sequence
     - 195 cycles
     - 197 cycles
   * - ``res_valid`` of a waiting frame, after the running sequence's
     - 189 cycles
     - 191 cycles
   * - latest ``res_valid`` after any frame's end
     - 384 cycles
     - 388 cycles
   * - ``RES_ANGLE`` and ``res_angle``
     - interpolated about one of six bins, 0.042 degree apart
     - interpolated about one of eight bins, 0.030 degree apart, over the same
       range of -0.105 to 0.105 degree
   * - a beat with both ``pi_sof`` and ``pi_eof`` inside a frame
     - one frame end, one shared result, ``FRAMES`` counts one (D8)
     - two frame ends, the cut frame's and the one-beat frame's, both counted

Pixel latency (560 cycles), throughput, port budgets and the register map
are those of release 1.2. The interface description gives every port and
register of both releases.

Outline and pins
~~~~~~~~~~~~~~~~

The die is 191.376 x 120.960 um (23,149 um2) and the core 187.056 x
116.640 um. The pins keep release 1.2's edges and layers, at new positions:

.. list-table::
   :header-rows: 1

   * - edge
     - pins
     - layer
     - span along the edge
   * - west
     - ``pi_*`` (37)
     - M4
     - 58.5 to 62.0 um from the south edge, between the two line-buffer
       macros
   * - east
     - ``po_*``, ``res_*`` (116)
     - M4
     - 59.0 to 70.0 um from the south edge, between the line-store macro rows
   * - south
     - ``clk``, ``s_axi_aclk``
     - M5
     - 80.5 and 95.7 um from the west edge, in the gap between the two bank
       pairs of the south row
   * - south
     - ``s_axi_*`` (99)
     - M5
     - 138.4 to 147.8 um
   * - south
     - ``rst_n``, ``scan_en``
     - M5
     - 34.6 and 37.8 um
   * - south
     - ``scan_in[i]``, ``scan_out[i]``
     - M5
     - 11.5 to 179.6 um, each below the first and last flip-flop of chain
       ``i``

As in release 1.2, nothing is drawn above M7 and the abstract covers M1 to M7
over the whole block with a window at each pin.

Power and drop
~~~~~~~~~~~~~~

The grid ends in 29 vertical M7 straps of 0.544 um a rail, which the abstract
gives as the supply pins. The feed points follow the rule of release 1.2, M7
pads of 16 um on a 40 um lattice, 117 a rail on this outline; the sign-off
configuration lists them (``signoff/altona_dsr8.power.toml``). The block's
share of the static drop is 2.0% of the supply. From those points at the
workload's activity, run rel20 measured VDD 1.78% and VSS 1.66% at TT
(``make dsr8-ir-report``), and the sign-off's drop check 1.57%. The chip grid
above M7 must keep its own part within 1.0%.

Power at TT over the workload run is 139.3 mW (sign-off's power check), of
which 119.4 mW is in the fourteen macros, against 121.0 mW for release 1.2.

Timing views
~~~~~~~~~~~~

Each Liberty view holds 874 arcs: 496 setup and hold checks of the inputs, 370
clock-to-output arcs and the minimum and maximum clock-tree paths of both
clock pins. No pin carries a transition or capacitance limit of its own, and
the port budgets of release 1.2 hold (section Port timing). ``make
dsr8-check-abstract`` found every arc equal to flat timing of the routed block
within 0.00 ps at each corner (limit 1 ps). Clock latency at the block's
registers:

.. list-table::
   :header-rows: 1

   * - corner
     - ``clk`` rising edge
     - ``s_axi_aclk`` rising edge
   * - SS
     - 179.3 to 237.8 ps
     - 231.1 to 259.1 ps
   * - TT
     - 142.2 to 189.0 ps
     - 177.2 to 199.5 ps
   * - FF
     - 122.8 to 165.4 ps
     - 147.3 to 167.1 ps

The earliest clock-to-output in flat timing lies below the view's value by up
to 9.0 ps on the functional outputs and 15.3 ps on ``scan_out`` at FF, so
paths from the block's outputs need that much hold slack at chip level. The
block's own hold slack at FF is +1.7 ps at sign-off, so a chip level that
times the block flat must expect the few picoseconds that flat timing of a
whole chip adds.

Test
~~~~

There are 32 chains (31 on ``clk``, one on ``s_axi_aclk``) of at most 281
flip-flops, listed in ``views/altona_dsr8/altona_dsr_scan_chains.txt``. Their
order comes from the derivative's own clock tree and differs from release
1.2's.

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

Pins and floorplan of release 1.2
---------------------------------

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

There are 32 chains, each within one clock domain (31 on ``clk``, one on
``s_axi_aclk``), of at most 259 flip-flops in release 1.2 and 281 in release
2.0. ``scan_in[i]`` and ``scan_out[i]`` are
the ends of chain ``i``. After the clock tree is built, each chain's flip-flops
are ordered by the clock-tree leaf that drives them, so the order is known only
from the hand-off's chain list (``altona_dsr_scan_chains.txt``: chain, clock
domain, length, first and last flip-flop). Scan flip-flops in ASAP7 have an
inverting output, so the value that leaves a chain is the shifted pattern
inverted once for every flip-flop of the chain.

Hand-off
--------

``make dsr8-views`` writes release 2.0's views below into ``build/dsr8/views``
from its final database, after ``make dsr8-gds``, and ``make views`` writes
release 1.2's into ``build/views``. The text views that the chip level reads
are also committed, in ``views/altona_dsr8/`` for release 2.0 and in
``views/`` for release 1.2, and each sign-off shows them equal to the ones just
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
   * - ``6_final.gds`` (``build/dsr8/flow``, ``build/flow``)
     - layout on the seven-metal stack
   * - ``reports/``
     - timing per mode and corner, power at the typical corner

The timing views leave out the derates of the block's constraints, the 10% on
the memory macro included, so the chip level applies its own. ``make
check-abstract`` (``make dsr8-check-abstract`` for release 2.0) compares each
view's port arcs and clock latencies with flat timing of the routed block,
within 1 ps, and the abstract's pins and size with the database.

The clock latency from each clock pin to the block's registers is given in the
views as the minimum and maximum clock-tree paths. The chip-level tree must
balance the block's clock pins with these values, so that the pin-to-pin skew
stays within 20 ps. Release 1.2's values are below, and release 2.0's are in
its own section.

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
FF the difference in release 1.2 is up to 9.1 ps on the functional outputs and 14.2 ps on
``scan_out``. Paths from the block's outputs must therefore keep that much hold
slack at chip level, or be timed flat with the netlist and parasitics.

The flow builds its platform as a run-time copy of the installed ASAP7 platform
with M8, M9 and their vias removed (``tech/make_platform.py``), and
``tech/check_layers.py`` fails a GDS with any shape above M7.

Known faults
------------

Release 2.0 has no known fault. In release 1.2 one input sequence still gives
results that differ from the reference model (design review D8). It needs a
frame that breaks the framing rules, so a sensor interface that always sends
whole frames never meets it.

.. list-table::
   :header-rows: 1

   * - sequence
     - effect in release 1.2
   * - a beat with both ``pi_sof`` and ``pi_eof`` inside a frame
     - one frame end is seen for the cut frame and the one-beat frame, the
       two share one result, and ``FRAMES`` and later frame numbers fall one
       behind
