Altona-DSR release 1.0
======================

Release 1.0 of ``altona_dsr`` is commit a5a840d. From a clean clone of that
commit with an empty ``build/``, ``make signoff`` built the block from its RTL
to GDS, wrote the hand-off views, ran the sign-off command and the project's
own checks, and passed every step (run release1, 2 hours 8 minutes). The
sign-off command then judged the same build with the release bars. Both runs
ended with::

   SIGNOFF PASS altona_dsr: 30 passed; not applicable: frozen, antenna, levels, faults

Commits after a5a840d change only the documents, the CI script and the run
records, so a build of any of them gives the same files.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - result
   * - setup slack, SS, ``func`` and ``shift``
     - +116.2 ps, +4,532 ps
   * - hold slack, FF and SS
     - +4.4 ps, +27.1 ps
   * - slew, capacitance, fanout
     - within the Liberty limits
   * - routing, DRC, LVS
     - pass
   * - static drop per rail at TT, block share 2.0%
     - VDD 1.80%, VSS 1.87%
   * - M6 and M7 strap share of tracks, limit 25%
     - 23.6%, 21.6%
   * - SLVT share of cells, limit 32%
     - 13.4%
   * - scan chains, at most 400 flip-flops
     - 32 chains, longest 251, each flushed on the final netlist
   * - throughput, latency, frame-gap update
     - 4,000 pixels per 1,000 cycles, 560 cycles, 195 cycles
   * - die
     - 180.144 x 114.480 um, 12 macros

Files
-----

The GDS, netlist and parasitics are build products of the release build. The
text views are committed in ``views/`` and are byte for byte the ones that the
release build wrote.

.. list-table::
   :header-rows: 1

   * - file
     - sha256
   * - ``build/flow/6_final.gds``
     - ``7f61c864e5a429e8547cc40910a6c2370d3eb1a57d1fc33c33a0c74646f5e5ee``
   * - ``build/views/altona_dsr.v``
     - ``c05203db9b0f43726d822f3ed35b208b60953df4bf2b35b7acbf963d093fd50e``
   * - ``build/views/altona_dsr_ss.spef``, ``_tt.spef``, ``_ff.spef``
     - ``d5fb96c61a5b30f70b757598e90a4b1741bbf6518a23c6da4704d78c3d46e9b6``
       (one extraction, three copies)
   * - ``views/altona_dsr.lef``
     - ``ca2d307d3057bea8ff919d9b5d2aa38ae21b8de2b23fb1fd82f4c13bac2dc6be``
   * - ``views/altona_dsr_ss.lib``
     - ``8f6d3f29802b873a00fd263b20961e116af72db8b9a9184314b276b6d92228f6``
   * - ``views/altona_dsr_tt.lib``
     - ``92e9e9c08f1139bcfeeb9562c61c4f77dcfa7ca45e90ff4c0c5b7a55be100a06``
   * - ``views/altona_dsr_ff.lib``
     - ``c653875eaf1c5b248c74d8a3840f18673adfbaeb51ea9637a5ddd3b4d79c4cf0``
   * - ``views/altona_dsr_func.sdc``
     - ``bef2d16767a548ec36139086339db76e5839a8e3b6c1b055f46dcbbbe0dbf8d1``
   * - ``views/altona_dsr_shift.sdc``
     - ``0acb080bc20e7af8124a25df420a9298ffe86ad0d76d203bf6f95ddfebeeaf0d``

The DEF and the netlist of the release build are byte for byte those of the
earlier stage-by-stage build that run full6 signed off. The GDS differs from
that build's only in the time stamps of its structures, so its checksum
changes with every build.

Open items
----------

- Two input sequences give wrong results (design review D3 and D4, listed in
  the integration notes under known faults). Both need a malformed frame. They
  stay as listed misses of the bench (``make bench-misses``), which fail on this
  release. A fix changes the RTL after its freeze, so it is made as an ECO with
  its own sign-off, or the specification is changed to leave those outputs
  undefined.
- The timing views give the latest clock-to-output of each arc only. At FF the
  earliest is up to 9.1 ps earlier on the functional outputs and 14.2 ps on
  ``scan_out``, and the chip level must keep that hold margin.
- The register-file macro has a typical timing view and an abstract layout
  only. Timing through it, its power and the drop are estimates, and DRC and
  LVS take it as its LEF pins.
- DRC judges 46 of the die's 228 windows of 10 um in each run. The default draw
  and four more (``--only drc --seed 1`` to ``4`` on the release build) all
  passed and together covered at least 121 windows, so about half of the die
  was not checked.
- The RTL-to-netlist comparison rests on 20,000 random cycles for three compare
  points (``u_pass2.column_low[2]`` to ``[4]``), where the proof is incomplete.
- CI takes about 23 minutes against an aim of 20.
