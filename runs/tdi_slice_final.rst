Slice final stage and first sign-off
====================================

We took ``tdi_slice`` from the routed database to a final database in both revisions. We stitched the
scan chains, added the final stage, wrote the abstract and timing views from the final layout and ran
the whole sign-off of revision A four times and of revision B once. Figures that involve the register files are estimates,
because the register file has a typical view only.

Scan chains
-----------

The chains are stitched by location after global placement. The flops are cut into four strips of
equal count from west to east, and each strip is walked in lanes of about 3 um, down and up in turn, so
that every chain starts and ends at the north edge, where the scan pins are. SDFH has only QN, so each
flop drives the next one from QN, and a port buffer stands at each scan_in and scan_out pin. Every chain
holds 2,654 flops in both revisions, an even length, so no chain inverts. ``scan_chains.txt`` in the
revision's build folder gives each chain's length and parity. The slice has no synchronizer, so no
chain end had to be moved.

The flow check (``make flow-checks-slice`` and ``scripts/check_flow.py``) now reports no unconstrained
SI endpoint and no unconnected supply pin. The 20 supply pins of the register file clock branch
(``macro_clock_trunk`` and nine ``macro_clock_column`` buffers) were open because the branch is built
after the last ``global_connect``. The branch script now connects them itself.

Sign-off runs
-------------

The first run failed on three causes:

* The clock branch buffers and their output nets had the same names (``macro_clock_column0``). The
  final netlist could not be read, so rtl, structure, crossings, equiv, power, ir and gatesim could not
  run, and parasitics found ten nets without parasitics::

     ERROR: Cannot add cell `\macro_clock_column0' because a signal with the same name was already
     created at .../layout/final.v:41017.7-41017.26!

  The nets are now named after their buffer with ``_output`` appended.
* The sdc check found no port budget for any port. The budgets of the slice constraints are now listed
  under ``[[timing.port]]`` in ``signoff/tdi_slice.toml``, with their derivation from the top's budget
  beside them.
* ``record`` has no row for the level in ``runs/signoff.csv``.

The second run then failed on 13 unread inputs and on the static drop of VDD::

   fail unread_input: 13 unread inputs not listed under [[allow]] what = "unread_input": cal_rsp_data[26], ...
   fail drop/VDD: 2.0164 % (at most 0.75), 14.1 mV at hold10909 (78.327, 0.27)

The unread inputs are bits 31 to 26 of each calibration half and bit 31 of the configuration payload,
which the interface specification leaves unused. They are listed under ``[[allow]]`` with that reason.

The drop was local to the two rows at each of the north and south edges. Everywhere else it stayed under
4 mV. The outermost supply rails reached the M5 straps through only half of their via stacks (19 of 39
on the south VDD rail, 22 of 39 on the south VSS rail, and similarly at the north edge), because the
grid leaves out stacks that would come too near the M5 edge pins. The core now stops two rows (0.54 um)
short of the north and south edges, so no cell sits on those rails. The core loses 179 um2.

.. list-table::
   :header-rows: 1

   * - figure
     - run 1
     - run 2
     - runs 3 and 4
   * - checks passed
     - 18
     - 25
     - 27
   * - failed
     - rtl, structure, crossings, equiv, power, ir, gatesim, parasitics, sdc, record
     - structure, ir, record
     - record
   * - setup slack, SS (ps)
     - +28.7
     - +28.7
     - +19.8
   * - hold slack, FF (ps)
     - +8.4
     - +10.7
     - +10.4
   * - IR drop, worst rail
     - not run
     - 2.02% (14.1 mV)
     - 0.63% (4.41 mV)
   * - power (mW)
     - not run
     - 176.5
     - 176.8
   * - router violations
     - 0
     - 0
     - 0

Results
-------

The third run on revision A passes every check but ``record``. A make call with another thread count
rebuilt the slice from its floorplan while that run was reading it, because the stage stamps hold
NUM_CORES. We therefore rebuilt it at 8 threads and ran the whole sign-off a fourth time, with the GDS and
DEF unchanged from start to end. The fourth run gave the same verdict and figures as the third:

.. list-table::
   :header-rows: 1

   * - item
     - func
     - shift
   * - setup slack SS / TT / FF (ps)
     - +19.8 / +154.6 / +202.8
     - +9,279 / +9,414 / +9,462
   * - hold slack SS / TT / FF (ps)
     - +26.4 / +16.6 / +10.4
     - +26.4 / +16.6 / +10.4

.. list-table::
   :header-rows: 1

   * - item
     - revision A
     - revision B
   * - router violations
     - 0
     - 0
   * - setup slack, func, SS (ps)
     - +19.8
     - +21.0
   * - hold slack, func, SS / FF (ps)
     - +26.4 / +10.4
     - +16.7 / +9.4
   * - utilization, routed (target)
     - 44.3% (52%)
     - 52.6% (at most 64%)
   * - standard cells over core less macros (um2)
     - 7,397 of 16,709
     - 7,402 of 14,072
   * - SLVT share of cells
     - 7.41%
     - 6.91%
   * - static IR drop, VDD / VSS
     - 0.63% (4.41 mV) / 0.61%
     - 0.53% (3.74 mV) / 0.52%
   * - clock skew, clock pin slew at TT
     - 20.8 ps, 28.4 ps
     - 20.9 ps, 25.7 ps
   * - power at the workload
     - 176.8 mW (126.3 mW in the register files)
     - 176.7 mW (126.3 mW in the register files)
   * - DRC, LVS
     - pass (58 of 289 windows checked)
     - pass (51 of 255 windows checked)
   * - sign-off checks passed
     - 27, ``record`` fails
     - 27, ``record`` fails

The worst setup path at SS runs from ``u_merge.offset_gain[11]`` to ``u_merge.gain_high[15]``, and the
worst hold path at FF from ``g_port[6].u_port.loop_match`` to ``g_port[6].u_port.forward_word[21]``.
Utilization comes from ``make check-floorplan-slice`` on the routed layout and the SLVT share from
``final_slvt.txt``. Revision A stays under its 52% target because the outline cannot shrink further
(see the record "Slice outline from the first placement").

.. image:: tdi_slice_a_routed.png

The picture is revision A after routing (``build/tdi_slice/a/routed.png``). Supply rails are left out.

Views
-----

The timing views and the abstract are written from the final database, each corner in a session of its
own, with parasitics extracted from the routed metal. The insertion delay to the slice registers is
275 ps at SS, 203 ps at TT and 161 ps at FF in revision A, and 258, 188 and 149 ps in revision B.

The closed abstract covers M1 to M6 over the whole slice, pins included, and the top's router then finds
no access to the pins. The abstract now opens M4 to M6 in a band of 0.6 um along the north and south
edges and puts the slice's own shapes on those layers back in the band, exactly as drawn. M5 shapes
that touch a signal pin are that pin's own wire and are left out. No signal pin is then under an
obstruction on M5. Most pins still have a slice shape on M4 or M6 above or below them, so the top can
reach them on M5 only.

Not done or unchecked
---------------------

* ``record`` still fails until a run with ``--record`` writes the level's row to ``runs/signoff.csv``.
* Revision B had one whole sign-off run (``signoff run signoff/tdi_slice.toml -D variant=b``), after
  the fixes above, so its earlier failures were never seen.
* The top has not yet routed to this abstract, so pin access on M5 alone is untested.
* The floorplan check still does not follow the scan chains. With chain checking switched on, its walk
  takes the first single-input load of each QN net, which is often a functional buffer, and reports all
  four chains broken. We traced the chains on ``final.v`` with a scratch script instead (four chains of
  2,654 flops, each from scan_in to scan_out). The project's scan shift simulation has not run on them.
* In revision B the latest register file column leads the registers by 39.5 ps at FF after the clock
  tree (placement estimates), under the 40 ps that the plan asks for. Hold repair covers its inputs, and
  sign-off's hold check at FF passes.
* DRC checks 58 of the 289 windows of the die in A and 51 of 255 in B.
