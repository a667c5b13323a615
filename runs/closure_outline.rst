Closure on the outline from the measured size
=============================================

The first full pass built the block on the plan's first estimate (798.72 x 244.08 um, a 163 um slice in
revision A at 44.3%). This record covers the rebuild of both levels of both revisions on the outline that
the measured size gives (doc/plan.rst, Derived sizes and Revision B), from commit ``f459e00`` to the
release. Figures name the commit or run that made them.

Outline
-------

One slice of 165.564 x 147.96 um (548 rows) serves both revisions and is built and signed off once. The
top is 749.568 um wide (61 M7 groups), 848 rows (228.96 um) in revision A and 780 rows (210.6 um) in
revision B. The floorplan check reads, on the layouts of commit ``6933ccd``::

   PASS utilization: 52.8% (7504 um2 of 14206 um2), bound 64%
   PASS utilization:target: 52.8%, target 52% within 1.0 points
   PASS outline:ratio: 749.568 x 228.960 um of revision A, 3.27:1, band 3.2 to 3.4
   PASS outline:revision_height: 780 rows (91.98% of revision A's 848), bound 780 rows
   PASS pins:revisions: 0 of 1431 south, east and west pins differ from the other revision
   PASS channels:width: widest channel 11.844 um, bound 12 um

The bad floorplan case now carries a narrower, shorter reference layout and targets for the outline and
the slice utilization, and fails on all sixteen of its faults.

Slice
-----

.. image:: tdi_slice_routed.png
   :width: 400

The routed slice of the release (picture written by ``make final-slice``, ``build/tdi_slice/routed.png``).

Register file clock lead
~~~~~~~~~~~~~~~~~~~~~~~~

The branch built as before (one trunk in the middle of the slice, faster and larger cells a stage at a
time) stopped at a lead of 38.9 ps at FF in the clock tree stage: the columns furthest from the trunk were
clocked up to 20 ps after the middle one. A larger cell on the latest column alone raised it to 41.6 ps,
but the routed slice, read with its extracted parasitics at FF, gave 39.2 ps. One trunk for each half of
the slice, at the centroid of its columns, gave 53.9 ps in the tree stage.

That branch failed sign-off's static drop in the slice (``fail drop/VSS: 0.75743 % (at most 0.75), 5.3 mV
at macro_clock_trunk_east``): the east trunk stood next to a column buffer, and the pair drew its current
through one rail segment. The trunks now stand at the slice's middle height.

.. list-table::
   :header-rows: 1

   * - branch
     - lead at FF, tree stage
     - lead at FF, routed and extracted
     - sign-off drop VDD / VSS
   * - one trunk, stage by stage
     - 38.9 ps
     - not routed
     - not run
   * - one trunk, latest column larger
     - 41.6 ps
     - 39.2 ps
     - not run
   * - two trunks at the columns' centroid
     - 53.9 ps
     - 51.8 ps
     - 0.53% / 0.757% (fail)
   * - two trunks at the middle height (commit ``6933ccd``)
     - 48.6 ps
     - 48.9 ps (registers 172.6 ps, latest register file clock pin 123.7 ps)
     - 0.53% / 0.67%

The two trunks add about 24 ps of insertion delay at FF to the slice's registers, which the top absorbs
when it feeds the slices' clock pins early.

Sign-off
~~~~~~~~

``signoff run signoff/tdi_slice.toml --record`` on the slice of commit ``6933ccd``::

   PASS  slack        ... setup/func/SS 0.020675 ns, hold/func/SS 0.025757 ns, hold/func/FF 0.010618 ns
   PASS  ir           2 of 2 items passed: drop/VDD 0.52957 %, drop/VSS 0.67329 % (at most 0.75)
   SIGNOFF PASS tdi_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Top
---

Power grid
~~~~~~~~~~

The smaller die carries fewer bumps (75 VDD and 60 VSS pads in revision A, 60 and 60 in B). The early
drop analysis ran on each new floorplan before routing. With one pair of M8 and M9 straps a pitch, as in
the first full pass, it read 1.19% / 1.97% (VDD / VSS) in revision A with the slice abstract's cut pins.
M8 and M9 now carry two pairs a pitch, which read 0.50% / 0.66% on the same model.

That model turned out to read low: the analyzer joins every rectangle of one instance pin to one node, so
the cut pins still tied each slice's straps together (runs/heather_tdi_ir.rst). With each slice drawn at its
own M5-M6 vias, the same floorplan read 1.31% / 2.68%. The VSS drop lay on the slices' lowest M6 straps, 50
um from the nearest VSS bump, where each M7 crossing fed 12.3 um of 0.288 um M6 pin. A second M7 pair in
the free part of each group brought it to 1.26% / 1.92%.

Sign-off's own ir, which puts each slice's current at the middle of every supply strap, then read VDD at
2.2857% (A) and 2.2861% (B) against 2.25% on the layouts of commit ``ea6214e`` (runs heather_tdi-a and -b,
``--record``), with VSS at 1.83%. Widening the M7 straps from 0.544 to 0.68 um, with the pairs moved 0.2 um
west so that the outer strap ends 0.2 um short of the next group's reserved tracks, gave in our own analyses
of revision A's floorplan:

.. list-table::
   :header-rows: 1

   * - M7 grid
     - sign-off's model (make ir-lumped) VDD / VSS
     - own analysis, early, VDD / VSS (OpenROAD, router)
   * - one pair, 0.544 um
     - not run
     - 1.31% / 2.68%, not run
   * - two pairs, 0.544 um
     - 2.32% / 1.95% (sign-off 2.29% / 1.83%)
     - 1.26% / 1.92%, 1.25% / 1.58%
   * - two pairs, 0.68 um, 0.2 um west
     - 2.13% / 1.94%
     - 1.18% / 1.84%, 1.19% / 1.52%

Hold after routing
~~~~~~~~~~~~~~~~~~

With the new slice views, revision A came out of routing with hold at -6.7 ps (SS) and -3.4 ps (FF) on
``line_strobe`` into ``u_line_timing.strobe_delay[0]``. The capture register moved 28 ps or more away from
the registers' mean arrival between the tree's estimate and the extracted wires, more than the 25 ps that
repair keeps. Repair with 40 ps did not reach it, because the estimate still showed more than 40 ps there,
and it put hold buffers on the sample ports at the cost of their setup (routed setup fell from 35.9 to
7.9 ps). The margin stays at 25 ps, and a scripted ECO stage now repairs hold on the routed database with
extracted wires at SS and FF (5 ps margin, 20 ps setup margin), routes the touched nets again and puts
filler back::

   eco: before, setup 35.9 ps, hold -6.7 ps
   eco: 1936 nets to route again
   eco: after, setup 28.9 ps, hold 5.9 ps
   [INFO DRT-0199]   Number of violations = 0.

On the later layouts no hold miss was left within 5 ps, and the stage passes the routed database through.

Constraints and structure
~~~~~~~~~~~~~~~~~~~~~~~~~

* The flow's timer counted the four first stages of the reset synchronizers as unconstrained endpoints,
  because the reset pins had a path bound but no launch. A zero input delay on each synchronizer's own
  clock gives the path a launch; the flow's check then reports none, and sign-off's constrained check still
  passes.
* The core reset synchronizer's scan bypass is now an inverter and an AO22 from the kit, instantiated in the
  wrapper. Synthesis had mapped the written multiplexer as an OA222 with a consensus term, which left the
  reset pin in the cone of ``u_reset_control.chain_n[0]``. With the "other" entry removed, the crossing
  check passes (0 unlisted crossings, 2 crossings a reset pin) in both revisions.

Sign-off of the release
~~~~~~~~~~~~~~~~~~~~~~~

The clean-clone run of commit ``4aad03c`` failed drc at both tops: the M7 rules allow at most 640 nm of
width, and the straps were 680 nm (``fail rule/M7.W.2: 244 of 'Max. horizontal width of M7 : 640nm'``).
At 0.64 um (commit ``25ef635``) both tops pass whole, with the top's drop at 2.12% / 1.84% (A) and 2.12% /
1.84% (B), setup +16.2 / +17.3 ps and hold at FF +8.9 ps in both (runs/signoff_runs.rst).

Release 1.1
-----------

The last item of this closure was the router's drop analyzer on the slice alone (0.756% on VDD against
0.75%). Its fix, and what the whole runs that followed showed, changed both levels once more.

Slice
~~~~~

* The register file clock branch's buffers stood at row ends beside register file halos, far along thin
  rails from their nearest M2-M5 vias. They now sit where a VDD and a VSS M5 strap cross them (commit
  ``41739b8``, runs/heather_tdi_ir.rst). The slice's drop fell to 0.40% / 0.42% in sign-off and 0.54% /
  0.57% in the router's analyzer.
* ``make lead-slice`` (commit ``fad4597``) measures the register file clock lead on the final database with
  each corner's extracted parasitics, one session a corner: 47.8 ps at FF (registers' mean 171.0 ps, latest
  register file clock pin 123.3 ps) and 127.1 ps at SS. It is part of ``make slice``.

Top
~~~

* The clean-clone run of commit ``4badad3`` failed sign-off's clocks check in revision A:
  ``port_skew/func/SS/clk_core: 0.056816 ns (at most 0.037035)``, four decoder port registers of channel 0
  late. The RAM gate of channel 0 hung straight on a tree net 98 um from its driver, and the gate's wire made
  that net's subtree later. Hung straight, the candidate nets of that run came 7 to 25 ps later at SS. Each
  RAM gate now has a BUFx8 of its own beside the tree net's driver (commit ``72aac9e``), which moves the
  subtree by at most 1.6 ps, and a net is taken only with a lead of 40 to 60 ps at FF. The flow's own check
  of the routed top now holds the port registers to the same 5% of the period (commit ``dc4afbf``); on the
  routed reports of that run it fails as sign-off did (+56.7 ps at SS).
* The RAM gates had slowed a large part of the top's tree, and without them the top's registers came about
  28 ps earlier at SS; the slices, fed at the same pins, were then 39 to 45 ps after the top's registers at
  SS and 30 to 52 ps at FF. The ECO stage (which now repairs setup as well, commit ``c866709``) found 1,019
  hold endpoints within its 5 ps margin and inserted 1,183 hold buffers, and on the clean-clone run of commit ``69ac04c`` both tops passed
  sign-off whole, but our flat timing check of revision A failed: ``FLAT_TIMING FAIL func SS: setup WNS
  -12.2 TNS -488.6``, on ``samp3_data[37]`` into ``u_slice3`` through two HB2xp67 delay cells (110 ps) that
  the stage had taken because its script did not bar them. Flat timing counts the port budgets from the mean
  of all registers, most of them in the slices, where sign-off at the top counts from the top's own.
* Commit ``c032c23`` aligns the slices: the buffer that drives each slice's clock pin takes the faster cell
  that brings the slice's registers nearest to 15 ps ahead of the top's registers in the placement estimate,
  which reads them 25 to 35 ps earlier than the routed tree. Commit ``0a04306`` bars the flow's barred cells
  in the ECO stage, repairs hold to 10 ps there and keeps 30 ps of setup in the top's view.

The clean-clone run of commit ``0a04306`` (``make -j3 signoff SIGNOFF_FLAGS=--record``, runs/signoff_runs.rst)
gave, from the flow's own reports of the routed tops and the ECO stage:

.. list-table::
   :header-rows: 1

   * - figure
     - revision A
     - revision B
   * - RAM clock lead at FF (tree stage)
     - 42.8 to 56.7 ps
     - 42.7 to 52.5 ps
   * - slices' registers against the top's, routed, SS / FF
     - +5.3 to +11.8 / +24.1 to +38.4 ps
     - -2.1 to +8.1 / +17.6 to +29.5 ps
   * - port registers, farthest from the mean, routed, SS
     - +8.8 ps
     - -3.3 ps
   * - ECO stage, before: setup / hold
     - +2.9 / -1.4 ps
     - +38.5 / +2.5 ps
   * - ECO stage, after: setup / hold (nets routed again)
     - +6.4 / +10.0 ps (3,419)
     - +34.9 / +6.4 ps (1,429)
   * - sign-off: setup SS / hold FF / port skew SS
     - +19.7 / +5.4 / 14.7 ps
     - +34.0 / +5.8 / 11.3 ps
   * - flat timing, func SS setup / FF hold
     - +4.5 / +11.1 ps
     - +11.1 / +11.1 ps

In revision B the stage's hold repair stopped at 6.4 ps, short of its 10 ps, where hold buffers would have
left less than 30 ps of setup. Sign-off's hold at FF, 5.4 and 5.8 ps, sits on sample inputs into
``u_slice3``, the slice whose registers come latest at FF.

Not done or unchecked
---------------------

* The slice's clock branch is judged by our own script (``make lead-slice``, ``report_arrival`` with each
  corner's extracted parasitics), not by a check of sign-off's, which has no figure for it. The script
  reports the figure and does not fail below 40 ps.
* The slice alignment at the top aims at a figure of the placement estimate, with an offset to the routed
  tree that was measured on two runs (25 to 35 ps). The routed report of each top gives the slices' offsets.
* The M7 changes were judged at the floorplan with an earlier run's instance power; the 0.68 um straps broke
  a width rule that only sign-off's drc showed, 40 minutes into the run.
