Top level final stage and first sign-off
========================================

We took ``heather_tdi`` from routing to scan, hand-off views and its first whole sign-off in revision A.
Both revisions now build on the slice's final views (``build/tdi_slice/<variant>/views``), and ``make
top`` runs from synthesis through the final stage and both floorplan checks. Figures that involve the
calibration RAMs are estimates, because the RAM has a typical view only.

Build order
-----------

The slice's Liberty and abstract were picked up with ``$(wildcard)`` when make started, so a clean build
synthesized the top against the slice's RTL ports and never made the slice first. The slice views are
now plain prerequisites of the top's synthesis, floorplan and clock tree stamps, so the slice's own
targets build them. Their checksums are part of the stamps, and a new slice view redoes the top from the
first stage that reads it.

Scan
----

Every plain flop of the top is swapped to the SDFH of the same drive and threshold after the floorplan,
except both stages of the 15 two-stage synchronizers, which stay plain and off the chains. The swap stops
if it finds anything other than those 30 flops left without scan. After the first global placement the
flops are stitched by location with the slice's stitcher:

.. list-table::
   :header-rows: 1

   * - chain
     - clock
     - flops
     - inverting
   * - ``scan_in[16]`` to ``scan_out[16]``
     - clk_core
     - 1,364
     - no
   * - ``scan_in[17]`` to ``scan_out[17]``
     - clk_core
     - 1,365
     - yes
   * - ``scan_in[18]`` to ``scan_out[18]``
     - clk_core
     - 1,365
     - yes
   * - ``scan_in[19]`` to ``scan_out[19]``
     - clk_link
     - 109
     - yes

Chains 0 to 15 pass through the slices' scan ports as wired in the RTL (2,654 flops each). The placement's
buffering gives ``scan_en`` a tree of 240 buffers over its 4,207 loads, with a fanout of at most 30.

The chain check of ``scripts/check_floorplan.tcl`` first reported the top's four chains as broken after one
flop. It followed the first buffer or inverter on a flop's output, which is usually functional logic. It
now searches every net that buffers and inverters reach and expects exactly one next scan input, slice
scan pin or ``scan_out`` port among them. ``make check-scan`` shifts all 20 chains intact on the final
netlists of revision A::

   SCAN_TRACE PASS: 20 of 20 chains reach their scan_out, 46667 scan flops
   SCAN_SHIFT PASS: 20 of 20 chains shift intact, 46667 flops

Hand-off views
--------------

``make views-top`` writes the views of a revision to ``build/heather_tdi/<variant>/views``: Liberty and
SPEF at SS, TT and FF, each corner in a session of its own from constraints without drivers, the
resolved SDC of both modes, the final netlist and GDS, the abstract and the pin order
(``heather_tdi_pins.txt``, one line a pin with edge, order, layer and position).

The abstract is written from the final database after the reserved M7 obstructions are removed from that
session's copy. Every used layer is closed over the die except M7, which keeps the block's own M7 shapes
as they are. ``make check-abstract`` passes on both revisions::

   ABSTRACT_M7 PASS build/heather_tdi/a/views/heather_tdi.lef: 0 of 4160 reserved tracks blocked (496 M7 shapes, block 798.72 x 244.08 um)
   ABSTRACT_M7 PASS build/heather_tdi/b/views/heather_tdi.lef: 0 of 4160 reserved tracks blocked (492 M7 shapes, block 798.72 x 224.37 um)

Sign-off of revision A
----------------------

The first whole run failed on three checks::

   fail unlisted/func: 1568 crossings with no [[crossing]] entry: rst_core_n (asynchronous) to
     u_link_fifo.u_core_seen.meta (clk_link), rst_core_n (asynchronous) to u_reset_control.u_core_sync.u_sync.meta ...
   fail hold/func/FF: -0.000287 ns (at least 0), samp2_data[216] to u_slice2/samp_data[216]; 2 of 10573 endpoints miss
   error run: macro.report: there is no file build/signoff/tdi_slice-a/report.json

The crossings are the link FIFO's Gray pointers and flush flag, both reset pins into their synchronizers,
and the FIFO words. They are now listed in ``signoff/heather_tdi.toml``. One of them is structural only.
Synthesis maps the core reset synchronizer's scan bypass as an OA222 with a consensus term, so
``rst_core_n`` stays in the cone of ``u_reset_control.chain_n[0]`` with ``scan_mode`` low. It is listed as
``other`` with that reason and is not verified by the check.

The hold miss is on the sample ports into the slices at FF. Their input delay is given against the mean
arrival of the top's registers, and with extracted clock wires that mean comes about 20 ps closer to the
slices' clock pins than the clock tree stage estimated (159 ps against 139 ps at FF). The flow repaired hold
with 10 ps of margin on estimated wires, so the sign-off figure landed on zero. We raised the repair's hold
margin to 25 ps and rebuilt from the floorplan. ``--only slack,electrical,crossings`` then passed::

   PASS  slack        36 of 36 items passed, 49 s
   PASS  crossings    7 of 7 items passed, 52 s
   figures: period_ns=0.7407 setup_slack_ns=0.042098 hold_slack_ns=0.001531

.. list-table::
   :header-rows: 1

   * - figure (revision A)
     - first run
     - after the fixes
   * - setup slack, func SS
     - +52.7 ps
     - +42.1 ps
   * - hold slack, func and shift FF
     - -0.3 ps (2 endpoints)
     - +1.5 ps
   * - hold slack, func SS
     - -
     - +13.8 ps
   * - unlisted crossings
     - 1568
     - 0
   * - hold buffers
     - 1,029
     - 4,100
   * - router violations
     - 0
     - 0
   * - block wires on reserved M7 tracks
     - 0 of 1,323 shapes
     - 0 of 1,450 shapes

The margin fixed the sign-off figure but not for the reason we expected. The flow's own FF report still
reads -3.1 ps on ``samp1_data[237]`` into ``u_slice1``, because the repair put no buffer between the input
port buffers and the slices' pins. The 3,071 extra buffers went to other short paths, most of them scan
links. A targeted repair of the sample ports, or an input delay that follows the slices' own clock pins,
would be the better fix.

Not run or failed
-----------------

* The power, IR drop and levels checks could not run in the whole run, because the slice's own sign-off
  report (``build/signoff/tdi_slice-a/report.json``) was missing while the slice was being run again.
* ``record`` fails, because ``runs/signoff.csv`` has no row for ``heather_tdi-a``. A row needs a run with
  ``--record``.
* After the margin change we ran again slack, electrical, crossings, structure, equiv, placement,
  parasitics, corners, grid, macros, lvs, exceptions, clocks, constrained, sdc and routing, and all
  passed (clock latency 697 ps at SS, skew 38.5 ps, port skew 23.6 ps, clock slew 24.8 ps, no router
  violation). drc (400 of the 2,000 windows, 301,144 markers in 15 stock rules), gatesim, bench, mutants,
  rtl and coverage passed only on the layout before the change.
* ``make check-scan`` passes on the final netlists of both revisions.
* Revision B was rebuilt with the same settings (4,989 hold buffers, no router violation, no block wire
  on a reserved M7 track, no south, east or west pin moved from A), but its sign-off was not run. Its flow
  report reads -4.8 ps of setup at SS from ``u_slice1/scan_out[3]`` to ``scan_out[7]`` in the functional
  mode, from a clock-to-output of about 620 ps in the slice's own view, and +13.2 ps of hold at FF.
