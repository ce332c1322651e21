Altona-DSR integration notes
============================

Altona-DSR is one flat hard block, ``altona_dsr``, placed eight times in the
image processor, once for each 1,024-pixel tap group. These notes give what the
chip level must provide and what it receives. Two releases are current, each on
a layout of its own with the same ports, clocks, resets, modes and constraints:
release 2.2, the eight-bin derivative (level ``altona_dsr8``), and release 1.4
(level ``altona_dsr``, six bins). The sections from Clocks on hold for both
releases unless a table gives a figure for each.

Changes from releases 2.1 and 1.3
---------------------------------

A chip level built on release 2.1 or 1.3 must allow for these changes:

.. list-table::
   :header-rows: 1

   * - item
     - before
     - now
   * - a frame that ends while an earlier frame's gap sequence runs or waits
       (always a bad frame) and copies new settings at its ``pi_eof``
     - the earlier frame's acceptance, next windows, reseed windows and
       factors took the new ``MIN_SCORE``, ``STEP``, ``POS`` and ``CTRL``
     - the earlier frame's sequence keeps the copy of its own last beat
       (design review D11; interface, section Requests that meet)
   * - layout of release 2.2 against 2.1
     - 
     - same outline and grid; ``clk`` 1.248 um and ``rst_n`` and ``scan_en``
       0.864 um further west, the 99 ``s_axi_*`` pins 1.248 um further east,
       and 54 of the 64 other scan ports moved along the south edge; the
       ``pi_*``, ``po_*``, ``res_*`` and ``s_axi_aclk`` pins in place
   * - layout of release 1.4 against 1.3
     - 
     - same outline and grid; ``clk`` 1.728 um and ``rst_n`` and ``scan_en``
       0.864 um further west, the 99 ``s_axi_*`` pins 0.864 um further east,
       and 56 of the 64 other scan ports moved; the ``pi_*``, ``po_*``,
       ``res_*`` and ``s_axi_aclk`` pins in place

The pins move because the regions of the floorplan are sized by their cells,
and the peak picker's copies added 335 flip-flops. Every view of both releases
is new: the LEF, Liberty, SDC, netlist, parasitics and chain list must all be
read again.

Changes from releases 2.0 and 1.2
---------------------------------

A chip level built on release 2.0 or 1.2 must allow for these changes as well
as those above:

.. list-table::
   :header-rows: 1

   * - item
     - before
     - now
   * - a ``reseed`` accepted one ``clk`` edge after the edge that takes a
       frame's last beat, or while that frame's end waits for a running
       sequence
     - acted at that frame's end
     - acts at the next frame end, as a settings write of the same edge does
       (design review D9; interface, section Requests that meet)
   * - a beat with both ``pi_sof`` and ``pi_eof`` inside a frame, in the
       six-bin product
     - one frame end in release 1.2, the two frames sharing one result
     - two frame ends, both counted, as in the derivative (D8)
   * - ``scan_en`` in the timing views
     - a capacitance and no arc; the ``shift`` SDC held it at 1
     - setup and hold arcs to ``clk``; the ``shift`` SDC times it as a signal
       of the tester clock (D10)
   * - layout of release 2.1 against 2.0
     - 
     - same outline, pins and grid; 39 of the 64 scan ports moved along the
       south edge, since the chains follow the new clock tree
   * - layout of release 1.3 against 1.2
     - a functional ECO on release 1.0's layout
     - a layout of its own in release 1.0's outline, with the same grid; the 99
       ``s_axi_*`` pins lie 0.384 um further east and 37 scan ports moved, all
       other pins in place

Release 2.2
-----------

The derivative votes over eight angle bins in place of six, with two more vote
lanes and banks (fourteen 128x64 register-file macros in place of twelve). Its
views are committed in ``views/altona_dsr8/`` and hold the cell ``altona_dsr``,
as release 1.4's do, so a chip level reads one set or the other. Figures in this
section come from run r22c (commit 0b6fdac).

At the ports the derivative differs from release 1.4 in these ways, and a chip
level or its software must allow for each:

.. list-table::
   :header-rows: 1

   * - item
     - release 1.4
     - release 2.2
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

Pixel latency (560 cycles), throughput, port budgets and the register map are
the same in both releases. The interface description gives every port and
register of both.

Outline and pins
~~~~~~~~~~~~~~~~

The die is 191.376 x 120.960 um (23,149 um2) and the core 187.056 x
116.640 um. The pins keep release 1.4's edges and layers, at other positions:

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
     - 79.3 and 95.7 um from the west edge, in the gap between the two bank
       pairs of the south row
   * - south
     - ``s_axi_*`` (99)
     - M5
     - 139.6 to 149.1 um
   * - south
     - ``rst_n``, ``scan_en``
     - M5
     - 33.8 and 36.9 um
   * - south
     - ``scan_in[i]``, ``scan_out[i]``
     - M5
     - 11.5 to 178.9 um, each below the first and last flip-flop of chain ``i``

As in release 1.4, nothing is drawn above M7 and the abstract covers M1 to M7
over the whole block with a window at each pin.

Power and drop
~~~~~~~~~~~~~~

The grid ends in 29 vertical M7 straps of 0.544 um a rail, which the abstract
gives as the supply pins. The feed points follow the rule of release 1.4, M7
pads of 16 um on a 40 um lattice, 117 a rail on this outline; the sign-off
configuration lists them (``signoff/altona_dsr8.power.toml``). The block's
share of the static drop is 2.0% of the supply. The sign-off's drop check, at
the workload's power, measured VDD 1.43% and VSS 1.59% (run r22c). The project's own
drop report (``make dsr8-ir-report``), at a uniform activity of 0.1 on every
net with 3 mW added to each macro, measured VDD 1.71% and VSS 1.74%
at TT. The chip grid above M7 must keep its own part within 1.0%.

Power at TT over the workload run is 139.3 mW (sign-off's power check), of
which 119.4 mW is in the fourteen macros, against 121.2 mW for release 1.4.

Timing views
~~~~~~~~~~~~

Each Liberty view holds 882 arcs: 504 setup and hold checks of the inputs,
``scan_en`` among them, 370 clock-to-output arcs and the minimum and maximum
clock-tree paths of both clock pins. No pin carries a transition or
capacitance limit of its own, and the port budgets hold as for release 1.4
(section Port timing). ``make dsr8-check-abstract`` found every arc equal to
flat timing of the routed block within 0.00 ps at each corner (limit 1 ps).
Clock latency at the block's registers:

.. list-table::
   :header-rows: 1

   * - corner
     - ``clk`` rising edge
     - ``s_axi_aclk`` rising edge
   * - SS
     - 172.7 to 250.3 ps
     - 230.5 to 265.8 ps
   * - TT
     - 137.9 to 199.4 ps
     - 177.3 to 205.0 ps
   * - FF
     - 119.5 to 173.6 ps
     - 148.4 to 171.8 ps

The earliest clock-to-output in flat timing lies below the view's value by up
to 14.2 ps at FF, the most on ``scan_out[19]`` (``make dsr8-check-abstract``),
so paths from the block's outputs need that much hold slack at chip level.
The block's own hold slack at FF is +6.7 ps at sign-off, so a chip level
that times the block flat must expect the few picoseconds that flat timing of a
whole chip adds.

Test
~~~~

There are 32 chains (31 on ``clk``, one on ``s_axi_aclk``) of at most 292
flip-flops, listed in ``views/altona_dsr8/altona_dsr_scan_chains.txt``. Their
order comes from the derivative's own clock tree and differs from release
1.4's.

Release 1.4
-----------

Release 1.4 is the six-bin product, with twelve macros, laid out anew by the
stages of release 1.0 in release 1.0's outline. Its views are committed in
``views/``. Figures in this section come from run r14a (commit 6d2db29).

Outline and pins
~~~~~~~~~~~~~~~~

The die is 180.144 x 114.480 um (20,623 um2) and the core 175.824 x
110.160 um. Pixels enter on the west edge and deskewed pixels and results leave
on the east edge, all on M4. The clocks, resets, register port and scan ports
are on the south edge on M5. The abstract (LEF) gives every pin's layer and
position.

.. list-table::
   :header-rows: 1

   * - edge
     - pins
     - layer
     - span along the edge
   * - west
     - ``pi_*`` (37)
     - M4
     - 55.5 to 59.0 um from the south edge, between the two line-buffer
       macros
   * - east
     - ``po_*``, ``res_*`` (116)
     - M4
     - 47.9 to 58.9 um from the south edge, between the line-store macro rows
   * - south
     - ``clk``, ``s_axi_aclk``
     - M5
     - 82.7 and 90.1 um from the west edge, in the gap between the vote-bank
       columns nearest the middle
   * - south
     - ``s_axi_*`` (99)
     - M5
     - 125.0 to 134.4 um, between the vote banks and the line stores
   * - south
     - ``rst_n``, ``scan_en``
     - M5
     - 35.5 and 38.7 um, between the line buffers and the banks
   * - south
     - ``scan_in[i]``, ``scan_out[i]``
     - M5
     - 11.5 to 168.2 um, each below the first and last flip-flop of chain
       ``i``, clear of the south macro row

Power and drop
~~~~~~~~~~~~~~

The grid ends in vertical M7 straps of 0.544 um at a 6.48 um pitch, which the
abstract gives as the supply pins, fed at M7 pads of 16 um on a 40 um lattice
(``signoff/altona_dsr.power.toml``). The sign-off's drop check, at the
workload's power, measured VDD 1.19% and VSS 1.36% (run r14a). The project's own drop
report (``make dsr6-ir-report``), at a uniform activity of 0.1 on every net
with 3 mW added to each macro, measured VDD 1.51% and VSS 1.64% at
TT. Power at TT over the workload run is 121.2 mW, of which 102.4 mW is in the
twelve macros.

Timing views
~~~~~~~~~~~~

Each Liberty view holds 882 arcs, of the kinds that release 2.2's hold.
``make dsr6-check-abstract`` found every arc equal to flat timing of the routed
block within 0.00 ps at each corner (limit 1 ps). Clock latency at the block's
registers:

.. list-table::
   :header-rows: 1

   * - corner
     - ``clk`` rising edge
     - ``s_axi_aclk`` rising edge
   * - SS
     - 175.6 to 242.7 ps
     - 224.3 to 249.2 ps
   * - TT
     - 137.2 to 193.1 ps
     - 171.2 to 190.4 ps
   * - FF
     - 117.4 to 167.8 ps
     - 141.7 to 158.2 ps

The earliest clock-to-output in flat timing lies below the view's value by up
to 15.3 ps at FF, the most on ``scan_out[13]`` (``make dsr6-check-abstract``).
The block's own hold slack at FF is +6.5 ps at sign-off.

Test
~~~~

There are 32 chains (31 on ``clk``, one on ``s_axi_aclk``) of at most 262
flip-flops, listed in ``views/altona_dsr_scan_chains.txt``.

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

A setting written later applies from the first frame end after it, to that
frame's own gap sequence and to the next frame. ``POS`` acts only after a core
reset or a ``reseed`` command.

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

Layers
------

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
2.0%, measured from those points (each release's section gives the figures and
their activities), so the chip grid above M7 must keep its own part within
1.0%.

Test
----

Every flip-flop is a scan flip-flop. Shift runs at up to 100 MHz on both clock
pins from the tester clock. ``scan_en`` is high for the shift cycles and low for
the capture cycles and in functional operation. While it is high, every clock
gate is open and the memory enables are held low, so a shift never writes a
macro. The constraints of the ``shift`` mode give 5 ns budgets to every port,
``scan_en`` included, and time ``scan_en`` as a signal of the tester clock, so
they cover the shift cycles, the capture cycles and the paths from ``scan_en``
to the scan flip-flops, the clock gates and the memory enables. The timing
views give ``scan_en`` its setup and hold arcs to ``clk``, so the chip level
can time its scan-enable tree against the block.

There are 32 chains, each within one clock domain (31 on ``clk``, one on
``s_axi_aclk``), of at most 400 flip-flops; each release's section gives its
longest. ``scan_in[i]`` and ``scan_out[i]`` are the ends of chain ``i``. After
the clock tree is built, each chain's flip-flops are ordered by the clock-tree
leaf that drives them, so the order is known only from the hand-off's chain list
(``altona_dsr_scan_chains.txt``: chain, clock domain, length, first and last
flip-flop). Scan flip-flops in ASAP7 have an inverting output, so the value
that leaves a chain is the shifted pattern inverted once for every flip-flop of
the chain.

Hand-off
--------

``make dsr8-views`` writes release 2.2's views below into ``build/dsr8/views``
from its final database, after ``make dsr8-gds``, and ``make dsr6-views``
writes release 1.4's into ``build/dsr6/views``. The text views that the chip
level reads are also committed, in ``views/altona_dsr8/`` for release 2.2 and
in ``views/`` for release 1.4, and each sign-off shows them equal to the ones
just built. GDS, netlist and SPEF stay build products, and the release notes give
their checksums.

.. list-table::
   :header-rows: 1

   * - file
     - content
   * - ``altona_dsr.lef``
     - abstract: size, pins, M7 supply straps, obstructions on M1 to M7
   * - ``altona_dsr_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - timing views, each written in a session with that corner alone, from
       the functional constraints without the input driver, the output load
       and the case analysis on ``scan_en``
   * - ``altona_dsr_func.sdc``, ``altona_dsr_shift.sdc``
     - constraints as written after the tree is built, every value resolved
   * - ``altona_dsr.v``
     - final netlist without fill and tap cells
   * - ``altona_dsr_ss.spef``, ``_tt.spef``, ``_ff.spef``
     - parasitics of the final layout, from the kit's RC rules (one set for
       all corners)
   * - ``6_final.gds`` (``build/dsr8/flow``, ``build/dsr6/flow``)
     - layout on the seven-metal stack
   * - ``reports/``
     - timing per mode and corner, power at the typical corner

The timing views leave out the derates of the block's constraints, the 10% on
the memory macro included, so the chip level applies its own. ``make
dsr6-check-abstract`` and ``make dsr8-check-abstract`` compare each
view's port arcs and clock latencies with flat timing of the routed block,
within 1 ps, and the abstract's pins and size with the database.

The clock latency from each clock pin to the block's registers is given in the
views as the minimum and maximum clock-tree paths, and each release's section
gives its values. The chip-level tree must balance the block's clock pins with
these values, so that the pin-to-pin skew stays within 20 ps.

A timing view holds one clock-to-output delay for each arc, the latest at its
corner, and a chip-level hold check reads that value too. In flat timing the
earliest clock-to-output of an output is smaller, because the minimum analysis
takes the cells' smaller pin capacitances and the faster slews that follow.
Each release's section gives the difference at FF. Paths from the block's
outputs must keep that much hold slack at chip level, or be timed flat with the
netlist and parasitics.

The flow builds its platform as a run-time copy of the installed ASAP7 platform
with M8, M9 and their vias removed (``tech/make_platform.py``), and
``tech/check_layers.py`` fails a GDS with any shape above M7.

Known faults
------------

Neither release has a known fault of its function.
