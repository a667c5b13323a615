Slice outline from the first placement
======================================

The first full synthesis of ``tdi_slice`` at 32 lanes gave far fewer cells than estimated, and the first
placement at the estimated outline of 190 x 178 um left the slice at 30% utilization. We sized the
outline again from the measured area, within the limits that the macro columns and the tap rule set, and
placed both revisions at the new size. All figures are estimates: the register file has a typical view only,
and wires are estimated from the placement.

Cell count and lane count
-------------------------

Synthesis at the slow corner, with every register kept and the register files as macros, gave these counts:

.. list-table::
   :header-rows: 1

   * - item
     - estimate
     - first synthesis
   * - cells, macros included
     - 65,000
     - 38,238
   * - registers
     - 
     - 10,623
   * - standard-cell area
     - 9,500 um2
     - 5,770 um2
   * - SLVT share of cells
     - at most 32%
     - 15.6%

The RTL and constraints of the last runs give 37,937 cells and 10,616 registers. Half the lanes would take
the slice further below 65,000 cells, so ``LANES`` stays at 32. The slice is far under the 110,000 cells
that sign-off handles in one level.

First placement at the estimated outline
----------------------------------------

The floorplan has nine columns of four register files, columns in facing pairs (MY and R0) across logic
channels, the short bank in the middle column, samples on the south edge and all other ports on the north
edge. Every flop is swapped for an SDFH scan flop after the floorplan. The first placement missed the slow
corner by 46 ps on a multiply in the merge::

   Startpoint: u_merge.line_reciprocal[3]$_DFFE_PP_
   Endpoint: u_merge.weight_low[23]$_DFF_P_
                 0.0    0.0    0.0   clock clk_core (rise edge)
                 0.0    0.0    0.0 ^ u_merge.line_reciprocal[3]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
                37.0    0.0  721.4 ^ u_merge.weight_low[23]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
                      -43.0  675.7   library setup time
                             -45.7   slack (VIOLATED)

The scan flop's setup time alone is about 15 ps more than the plain flop's, which synthesis did not see.
Synthesis now aims at a late cell derate of 1.15 in place of the constraints' 1.05 (1.10 first, then 1.15
once the resized slice showed that 1.10 was not enough).

New outline
-----------

The width follows from the macro columns and the tap rule. Rows under 14 um between the 2 um row halos of
two macros get no taps, so every channel is at least 18 um wide:

* nine columns of 8.36 um, the pairs that turn their backs to each other abutting,
* five channels of at least 18 um, each widened by up to 48 nm so that the pins of the next column lie
  between M5 tracks (see the route trial below),
* 0.17 um left at the east edge, 3066 sites of 0.054 um, 165.564 um in all.

The height follows from revision B, which must still hold the 134.4 um macro columns. Revision B stacks an
8.64 um south band for the input registers, the columns and a 4.11 um north band, 545 rows or 147.15 um in
all. Revision A is 59 rows (15.93 um) taller, 604 rows or 163.08 um.

Utilization is standard-cell area (taps and buffers included) over the core less the 10,112 um2 of
macros. After the clock tree and its repair the cells take 7,325 um2 in revision A, 1.27 times the
synthesized area, so A stands at 43.4% and B at 51.4%, and after routing at 44.0% and 51.9%. A cannot reach
the 52% target at this cell count: the width is already the narrowest that keeps taps in the channels, and
a shorter A would make B too short for its macro columns. The global route after the clock tree ends with
18 tracks of overflow in revision A and 11 in B, with the tightest spots at 103 to 106% of what the
detailed router can fill, so narrower channels are not an option either.

Results
-------

Each run below places the full slice with scan flops, clock gates as instantiated, 5% OCV and the clock
uncertainties. Placed figures are at SS with ideal clocks, clock tree figures at SS (setup) and at SS and
FF (hold). The RTL changed between the runs at the estimated outline and those at the new outline. The
last four rows also have the columns placed for routing (see the route trial below) and no setup check
from scan_mode in the flow, which moved the placement. The flow times the scan enables at the functional
period, so those rows give the worst register data pin and the worst scan enable pin apart.

.. list-table::
   :header-rows: 1

   * - run
     - outline (um)
     - synthesis derate
     - WNS (ps)
     - TNS (ps)
     - utilization
   * - placed
     - 190.03 x 177.93
     - 1.05
     - -45.7
     - -288
     - 30.0%
   * - placed
     - 190.03 x 177.93
     - 1.10
     - -21.0
     - -292
     - 29.9%
   * - placed, A
     - 165.56 x 163.08
     - 1.10
     - -39.4
     - -486
     - 41.8%
   * - placed, A
     - 165.56 x 163.08
     - 1.15
     - -10.4
     - -18
     - 42.0%
   * - placed, A
     - 165.56 x 163.08
     - 1.15
     - -16.6 (data), +3.2 (scan enable)
     - -32
     - 42.0%
   * - placed, B
     - 165.56 x 147.15
     - 1.15
     - -2.2 (data), -64.8 (scan enable)
     - -3,708
     - 49.7%
   * - clock tree, A
     - 165.56 x 163.08
     - 1.15
     - 0, hold +19.7 (SS), +9.6 (FF)
     - 0
     - 43.4%
   * - clock tree, B
     - 165.56 x 147.15
     - 1.15
     - 0, hold +21.7 (SS), +9.5 (FF)
     - 0
     - 51.2%

At placement the register data pins meet the -37 ps target in both revisions. The scan enables miss it in
B, because placement builds the scan_en tree for fan-out alone, and the repair after the clock tree closes
them. Between runs on the same netlist, a small change of the floorplan moved the placed slack of the
register data pins by up to 30 ps. The SLVT share is 19.0% of the cells after synthesis, 9.8% (A) and
7.2% (B) after placement, and 7.3% (A) and 8.7% (B) after the clock tree and its repair.

.. image:: tdi_slice_a_placed.png

The picture is revision A after placement, from ``make place-slice`` (``build/tdi_slice/a/placed.png``).
Supply rails are left out.

Register file clocks
--------------------

We first took the register files' clock gates off the tree before it was built and hung each one on the
nearest tree buffer about 120 ps ahead of the registers. The only buffers there drive long upper-level
nets, and each gate (ICGx1) drives a 25 fF macro clock pin, so the macros ended 80 to 130 ps *after* the
registers and hold repair inserted 9,849 buffers. The gates now get a branch of their own from the clock
port, one trunk buffer and one buffer beside each column, and become ICGx4 cells. The branch starts with
RVT cells and takes faster ones, a stage at a time, until the lead at FF reaches 45 ps:

.. list-table::
   :header-rows: 1

   * - branch cells
     - lead at FF, A (ps)
     - lead at FF, B (ps)
   * - all RVT
     - 25.4 to 42.1
     - 9.9 to 27.9
   * - SLVT trunk
     - 34.3 to 50.9
     - 18.2 to 36.0
   * - SLVT trunk and gates
     - 44.7 to 60.6
     - 29.0 to 45.9
   * - all SLVT
     - 54.1 to 68.4
     - 39.0 to 54.7

Revision B stays 1 ps short of 40 ps at FF. Larger cells (ICGx8DC gates, BUFx16f column buffers, a
BUFx24 trunk) only moved the latest column later, through the load on the trunk, and so did a buffer for
each half column. The flow reports the shortfall and leaves the register file inputs to hold repair, and
sign-off's hold check at FF is what decides. Each ps of lead at FF comes with about 2.5 ps at SS, so the
lead at SS (137 to 151 ps in A, 113 to 130 ps in B) is larger than the 80 ps first intended.

That lead costs the gates' enable paths. Their worst path at SS came from scan_mode, which missed by 48 ps.
scan_mode changes only in the exit sequence, ahead of a reset of both domains, so the flow no longer checks
setup from it. Sign-off holds it by case analysis. The enables from the port logic now meet by 196 ps.
The repair left 1,428 hold buffers in A and 1,377 in B. The worst hold misses before repair were on the
sample input registers (-41 ps in A, -45 ps in B), whose minimum input delay is 0.

Detailed route trial
--------------------

We ran the flow's global and detailed route on revision A after the clock tree, to see whether the
floorplan routes (now ``make route-slice``). The first trial ended with 3,189 markers. 54 of them were
corner spacing on M1 to M3 between columns that turn their backs to each other: each column took whole
sites (8.37 um) for an 8.36 um macro, which left a 10 nm sliver between the two obstructions. The macros
now abut exactly.

Nearly all others were M4 spacing, end-of-line and short markers at the pin edges of four columns, where
the pins meet the macro's own M4 rails. In both trials every failing column had an M5 track across or on
the edge of its 24 nm pins (two columns with one were clean). The router then drops vias straight onto the
pins, 144 nm apart, next to the rails. The columns are now placed so that each pin edge starts 20 nm past
an M5 track, clear of the tracks on both sides.

.. list-table::
   :header-rows: 1

   * - trial
     - markers
     - corner spacing on M1 to M3
     - M4 markers at pin edges
   * - columns on whole sites
     - 3,189
     - 54
     - columns 4, 5 and 8
   * - columns abutted
     - 4,648
     - 0
     - columns 2, 4, 7 and 8
   * - pins 16 nm past a track
     - 62
     - 0
     - columns 3 and 8, a few each
   * - pins 20 nm past a track
     - 0
     - 0
     - none

Revision B also routes with no marker. The floorplan check (``make check-floorplan-slice``) passes on
both routed slices: routing layers, macro orientations, keep-outs, pin sides, utilization under the 64%
bound, and in revision B all 332 south pins where revision A has them.

Long paths for the RTL
----------------------

These paths set the slice's slack. Cell counts exclude the launching flop. Each path holds a product, a
wide sum or compare, or a wide fan-out in one stage, and would meet with a register inside it:

* ``u_merge.long_high`` to ``u_merge.linear``: 17 cells, the sum of the two halves of the blend product,
  its clamp and the final select (-31.5 ps in B, last run).
* ``u_compander.distance`` to ``u_compander.slope_high`` and ``slope_low``: 14 cells, half of the 20 x 16
  slope product. After the tree it missed by 59.5 ps at SS in one run, 47 ps of it clock skew and derate
  between two leaves of the tree.
* ``u_compander.select_slope``: segment selection over eight 20-bit knee compares (-39.4 ps in A with a
  synthesis derate of 1.10).
* ``u_merge.line_reciprocal`` to ``u_merge.weight_low``: 17 cells, half of the blend weight product
  (-45.7 ps in the first placement).
* ``u_merge.collect_long`` to ``u_merge.offset_above``: 15 cells, the dark-offset subtraction and its
  compare (-10.4 ps in A).
* ``u_forward.read_column`` to ``g_port[4].u_port.forward_word``: the word match fanned out to the
  ports (-17.3 ps in A with an earlier RTL).

Not done or unchecked
---------------------

* Scan chains are not stitched, so scan-in and scan-out have no paths yet.
* No extraction: every slack above rests on placement estimates.
* The early sign-off run on revision A after the clock tree passes lock, placement (taps), exceptions
  and constrained, and fails its sdc check because the slice's limits give no port budgets (no
  ``[[timing.port]]`` entries). Revision B was not run.
* The routed slices are not extracted, filled for density or streamed to GDS, and no DRC or LVS deck ran.
* Power grid and IR drop are not analysed.
