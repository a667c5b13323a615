Release 3.0: the 1.5 GHz speed grade
====================================

Release 3.0 runs ``clk_core`` at 666.6 ps (1.5 GHz) at SS 0.63 V 100 C, with release 2.1's function, release
2.0's outlines, pins, pin order files, macros and spare plan, and every other target of the requirements
unchanged. It is a base-layer spin of both levels and both revisions (*Plan of heather-tdi*, section
Release 3.0). This record gives the starting point, each attempt with the paths that decided it, and what
failed on the way.

Starting point at 666.6 ps
--------------------------

Before synthesis we timed release 2.0's routed slice and both routed tops at 666.6 ps with
``scripts/flat_timing.tcl``, run as ``make check-flat`` runs it, on the flow's own parasitics. Only
``core_period`` changed in the constraints, and with it the figures that the top's SDC derives from it
(status outputs 333.3 ps, scan pins 200.0 ps, the reset and crossing bounds 666.6 ps). The same set-up
gives release 2.0's recorded flat figures at 740.7 ps to the tenth of a ps (+13.1 ps in A and +9.9 ps in
B at SS, hold +10.3 ps at FF).

.. list-table::
   :header-rows: 1

   * - revision
     - setup at SS (TNS, failing endpoints)
     - hold at SS / FF
     - at 740.7 ps
   * - A
     - -61.0 ps (-159,100.6 ps, 6,276)
     - +27.9 / +10.3 ps
     - +13.1 ps
   * - B
     - -61.0 ps (-134,231.4 ps, 6,118)
     - +27.9 / +10.3 ps
     - +9.9 ps

Shift mode passes in both revisions. The 20 worst paths run inside the slices, five paths in each of
the four slices:

::

   -61.00  u_merge.long_low[6]              -> u_merge.linear[18]
   -59.45  g_port[7].u_port.loop_match      -> g_port[7].u_port.sum_word[57]
   -57.95  u_compander.distance_slope[12]   -> u_compander.slope_high[24]
   -57.14  u_merge.offset_excess[0]         -> u_merge.weight_high[20]
   -56.00  u_merge.offset_excess[0]         -> u_merge.weight_high[18]

Each part needs the slack below. The plan's rough figures (55, 48 and 64 ps) started from sign-off's
slack, while flat timing runs on the flow's parasitics, on which release 2.0's slice had +13.1 ps and
not +19.4 ps. Sign-off's +26.0 ps in top A was a sample path, which belongs to the boundary.

.. list-table::
   :header-rows: 1

   * - part
     - at 740.7 ps
     - at 666.6 ps
     - worst path at 666.6 ps
   * - slice
     - +13.1
     - -61.0
     - ``u_merge.long_low[6]`` to ``linear[18]``
   * - top A, own paths
     - +33.5
     - -40.6
     - ``line_strobe`` to ``u_line_timing.strobe_delay[0]``; registers alone -22.2
   * - top B, own paths
     - +9.9
     - -30.1
     - ``line_strobe``; registers alone -28.8, ``status_line_error`` -27.1
   * - boundary A
     - +22.0
     - -52.1
     - ``u_slice3/cal_req_valid`` to ``g_channel[3].u_calibration.count[2]``; samples -51.3
   * - boundary B
     - +23.4
     - -50.6
     - ``samp3_data[115]`` to ``u_slice3/beat_data[115]``; ``cal_req_valid`` -49.7

The slices' registers lie within 4.2 ps of the top's at SS in both revisions. At FF they come 15 to 25
ps after the top's in A, and 3 to 6 ps in B except slice 3 at +27.3 ps. The late ones hang on SLVT
leaf drivers, which speed up less than the top's RVT registers from SS to FF.

Slice port budgets
~~~~~~~~~~~~~~~~~~

For every slice pin we took the flat slack through it and the slice's own slack on the same port, and
from the two the top's share: the port delay at which the slice alone gives the flat slack. The top used
more than the 250 ps that the slice's constraints gave it on ``line_*``, ``cfg_payload`` and most output
buses, and release 2.0 met these only because the slice's paths behind those pins were short. Both
levels padded the sample paths for hold (the top 30 to 128 ps at SS, the slice 110 to 157 ps on
``samp_data``), and each ps of hold delay at FF costs 2.1 to 2.3 ps of setup at SS there. Setting each
bus's maximum delay at the middle of the window between the top's share and what the slice accepts, and
moving all sample hold padding into the slice (minimum delay -30 ps), gives the budgets of
*Plan of heather-tdi*, section Release 3.0 budgets. On release 2.0's layouts ``samp_data`` stays 17 ps
short (9.5 ps at the top and 7.6 ps in the slice), ``hdr_valid`` and ``cal_req_valid`` are short in the
top's decode logic, and ``scan_in``, ``scan_out`` and ``pix_data`` are short as buses though their worst
single pins are -4.1 to -28.5 ps.

Slice
-----

Each attempt was judged on the flow's own reports after the clock tree and after routing, then on
sign-off's slack, clocks, electrical and sdc checks. Area by class is standard-cell area on the routed
slice; upsizing is area above the smallest size of each cell's family.

Trial 1 merged the clip and set the period, with release 2.0's scripts. Synthesis gave 39,237 cells (18.3%
SLVT) and estimated the period met by 4 ps. After the tree setup held (+2.0 ps) but the routed slice came
to 7,786 um2 (54.1%, over the 53% that the floorplan check allows) and the router left 24 violations at the
pin edges of the register files in columns 2, 3 and 7:

::

   Violations left: 6 Lef58SpacingEndOfLine on M4, 6 Metal Spacing on M4, 6 Short on M4, 3 Cut Spacing
   on V5, 2 Short on M6, 1 Short on M5.
     4 at ( 61.09 9.34 ) - ( 61.19 9.48 ): more nets than tracks
     4 at ( 138.91 57.92 ) - ( 139.01 58.10 ): pins or wires hemmed in by obstructions or supply wires

The growth had three causes. The flow timed ``scan_en`` at the functional period and built a tree of
1,274 buffers (151 um2) for a net that only shift uses. Synthesis took its tie cells from the first
library it read, LVT, and the floorplan's tie repair put one tie on each of the register files' 2,304
write-mask pins, beside the pin edges where the router failed. And the read data registers (E3) took
1,533 hold buffers, because their hold binds at SS, where the register files lead the registers by about
140 ps while the macro's clock-to-output is 218 ps at every corner.

Attempt 1 bounded ``scan_en`` by the 10 ns shift period in the flow (sign-off still holds it at 0 in
functional mode and times it in shift), took the ties from RVT and let the 64 write-mask pins of each
register file share one tie. After the tree the area fell to 7,446 um2 and setup rose to +14.6 ps, but the
router still left 37 violations at the same pin edges, and the repair at global routing added 1,061 hold
buffers on the read data. Attempt 2 stepped the register files' clock lead LVT before SLVT and placed its
branch buffers on the strap pairs ahead of the stepping. The lead at FF came to 46.7 to 61.1 ps (50.4 to
64.7 before), the read data's hold buffers fell to 644 and the router closed (7,538 um2, 52.4%, sign-off
+15.7 ps setup at SS and +9.9 ps hold at FF).

The port delays derived from the starting point then went into the slice's constraints. Three rounds
showed what the new slice meets on the five buses that had not added up. Asking for what one layout had
met (``hdr_valid`` 510, ``cal_req_valid`` 505, ``pix_data`` 410, ``scan_in`` 420, ``scan_out`` 440 ps) gave
a new layout at 53.1% with the samples 8 ps short, so the budgets stop at 495, 495, 395, 410 and 425 ps,
which cover the top's measured use with 12 to 35 ps left. ``hdr_valid`` and ``cal_req_valid`` leave from a
register, an inverter and a port buffer that global placement had left 40 to 70 um from their pins; a
placement step moves the three to the pin. The sample inputs at 390 ps missed by 2 ps, because the hold
repair at global routing read them a few ps short of its margin and added one buffer of 12 to 17 ps at FF
to many of them, which cost up to 40 ps of setup at SS. Those chains are held through that repair, except
the 14 with a net over 40 um, whose hold moved up to 10 ps from global routes to routing.

Sign-off's drop on that layout failed VSS at 0.587% against 0.53%. The worst cells were not where the
flow's vectorless analysis put them, at the north ends of the channels, but the register files' write and
read clock gates at row ends beside the macro halos, and then the upper tree buffers there, about 2.5 um
from the nearest strap via. The 72 clock gates and the 33 tree buffers above the leaves now take places
where a VDD and a VSS strap both cross them, as the branch buffers already did.

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.0
     - trial 1
     - attempt 2
     - final
   * - routed cells (taps left out)
     - 47,049
     - 50,082
     - 45,987
     - see sign-off
   * - standard-cell area, utilization
     - 7,507 um2, 52.2%
     - 7,786 um2, 54.1%
     - 7,538 um2, 52.4%
     - 7,573 um2, 52.6%
   * - upsizing
     - 200.6 um2
     - 252.0 um2
     - 222.0 um2
     - -
   * - hold buffers
     - 3,025 (251.5 um2)
     - 3,402 (288.2 um2)
     - 2,701 (236.9 um2)
     - 3,603 (298.5 um2)
   * - repair buffers (of them on ``scan_en``)
     - 206.7 um2 (65.4)
     - 311.3 um2 (151.2)
     - 203.8 um2 (63.8)
     - -
   * - ties
     - 103.9 um2 (2,376)
     - 103.9 um2
     - 4.7 um2 (108)
     - 4.7 um2
   * - clip logic
     - -
     - -
     - 2.6 um2 (4 flops, 12 AO21, 2 inverters)
     - the same
   * - SLVT share
     - 5.4%
     - 18.3% (synthesis)
     - 5.4%
     - 10.2%
   * - register files' clock lead, FF / SS
     - 43.1 / 118.2 ps
     - 50.4 to 64.7 / 128 to 144 ps (estimate)
     - 44.5 / 107.4 ps
     - 53.1 / 133.7 ps
   * - router violations
     - 0
     - 24
     - 0
     - 0
   * - sign-off setup at SS, hold at FF
     - +19.4 / +8.3 ps (740.7 ps)
     - -
     - +15.7 / +9.9 ps
     - +16.0 / +6.8 ps
   * - static drop VDD / VSS
     - 0.44% (740.7 ps)
     - -
     - -
     - 0.467% / 0.472%

The worst register-to-register path is the port loop (``loop_match`` to ``sum_word``, +19.9 ps at SS in
attempt 2), as the plan expected; the merge products keep +24 ps and more. No RTL changed for timing and no
macro moved. The final sample hold at FF is +6.6 ps on ``samp_column[7]``, one of the long chains left
free, and the register files' pin edges in columns 2, 3 and 7 stay the router's weakest places.

Top
---

Revision A was laid out first against release 2.0's slice views, with release 2.0's scheme (a0). After the
tree the flow read setup at -15.3 ps and hold at -39.2 ps at FF, and the routed ECO stage still ended at
-6.3 / -7.8 ps after 1,288 hold endpoints and 254 buffers. The flow's wire estimate read every clock stage
10 to 20% slower than extraction (17.1 against 14.3 fF on the root net), so the slices moved about 25 ps
between the tree's estimate and the routed tree, and the tree builder had put the four slice pins at
different depths on drivers of three thresholds.

* The estimates follow the extraction rules in every stage of the top, which brought the placement
  estimate within 3 to 5 ps of the routed tree.
* The slices leave the builder's tree and hang on a trunk of their own from the west port to an H at the
  middle of the slice row, depth 5, one driver cell and threshold. The top's registers join the H's pair
  nets, so that they share the slices' trunk.
* The registers' trees are LVT: with RVT they slowed 1.85 times from FF to SS against 1.71 for the slice's
  own tree, which put the slices' SS and FF offsets 24 ps apart.
* The slices are aligned by their registers' mean behind the clock pin, taken from the slice's own
  netlist and parasitics, one corner a session. The view's insertion is its latest register, 18 ps (SS)
  and 13 ps (FF) later.
* The ECO stage measures the slices on the routed tree before any hold repair and stops where they spread
  over 10 ps at FF.

That left the line strobe. Its 410 ps budget counts from the top's mean register arrival with no common
clock credit, so OCV on about 650 ps of latency at each end leaves a window of 10 to 20 ps between setup
at SS and hold at FF. Its port buffer, gate and register are SLVT and kept, and its hold delay goes in one
SLVT buffer at a time. With release 3.0's final slice and eight threads, as ``make`` builds them:

.. list-table::
   :header-rows: 1

   * - figure
     - A
     - B
   * - setup at SS, routed (flow)
     - +7.8 ps
     - -1.8 ps, ``line_strobe`` to ``u_line_timing.strobe_delay[0]``
   * - hold at FF, routed (flow)
     - +0.6 ps, the line strobe
     - -4.9 ps, the line strobe
   * - slices' registers against the top's, SS / FF (spread)
     - +4.5 to +5.8 / -1.5 to -1.0 ps (1.3 / 0.5)
     - +6.2 to +8.1 / -0.4 to +1.0 ps (1.9 / 1.4)
   * - slice clock drivers
     - 4 BUFx12, LVT, depth 5
     - 4 BUFx8, LVT, depth 5
   * - hold buffers (final netlist)
     - 647
     - 1,091

Release 2.0's tops used 5,433 (A) and 5,945 (B) hold buffers over both stages.

Line strobe clock
~~~~~~~~~~~~~~~~~

The development build's sign-off left revision B's line strobe short on both sides, and the same scheme
on the two-knee-set RTL (slice from commit ``e2061d8``, tops as ``make revision`` builds them with eight
threads) did the same. Sign-off's path report shows why. The input delay counts from the clock pin of a
register near the mean arrival, and the timer removes no reconvergence pessimism between that pin's clock
path and the strobe register's, although both run through the trunk, the pair buffer and the first four
levels of one subtree:

.. code-block:: text

   hold/func/FF, B: reference clock pin 0.3814 (early), strobe register 0.4359 (late),
                    shared path 0.2843 early against 0.3215 late, clock reconvergence pessimism 0.0000
   setup/func/SS, B: reference 0.7001 (late), strobe register 0.6207 (early),
                    shared path 0.5168 late against 0.4577 early

About 59 ps at SS and 37 ps at FF of the path's window go to OCV on shared buffers. Shortening the
latency of every top register would win 1 ps of window for each 10 ps taken off, so we moved the strobe
register instead. After the tree it takes its clock from a branch of its own, one to four RVT buffers hung
on a net of its tree path one to four levels up. RVT slows by about 2.2 from FF to SS and the LVT tree by
about 1.6, so for about the same arrival at SS the register is clocked earlier at FF. The search keeps the
branch that widens the window most within 20 ps of the mean at both corners. Two more faults showed on the
way. Repair had sized the strobe register to x2, whose setup at SS is 10 ps longer, and a hold buffer that
repair had put on the path was RVT, which costs 2.4 ps at SS for each ps at FF against 2.0 for SLVT. The
register is now kept at x1 after the tree, and the centring turns such buffers into their SLVT twins. A
first build named the branch's nets like its buffers, and sign-off's netlist then lost the nets' wires
(0.37 fF on a 96 um net), which put revision A 20.9 ps short at SS; the nets now have names of their own.

.. list-table::
   :header-rows: 1

   * - sign-off slack (func)
     - A before
     - A after
     - B before
     - B after
   * - setup at SS, worst
     - +16.0 ps
     - +18.4 ps (line strobe)
     - +3.5 ps (line strobe)
     - +8.5 ps (line strobe)
   * - hold at FF, worst
     - +0.7 ps
     - +12.9 ps
     - -2.4 ps (line strobe)
     - +7.3 ps
   * - strobe register against the mean, SS / FF (flow)
     - -0.3 / -2.5 ps
     - +3.2 / -18.1 ps (3 x BUFx4, RVT)
     - +10.8 / +7.4 ps
     - +18.2 / +2.5 ps (4 x BUFx4, RVT)

Both "after" columns are commit ``fe218b3``. Flat timing of the hierarchy passes on these layouts in both
revisions and modes (setup at SS +6.6 ps in both, worst hold +5.5 ps in A and +6.0 ps in B, both at SS).

Sign-off
--------

A clean clone of commit ``c75f727`` ran ``make -j3 signoff SIGNOFF_FLAGS=--record SIGNOFF_CORES=5
NUM_CORES=8`` from 02:33 UTC on 28 December 2026, with the lock folder beside it. All layouts were built
from committed files. The slice passed:

.. code-block:: text

   SIGNOFF PASS tdi_slice_1500: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Its figures: setup +7.3 ps at SS (``u_compander.distance_slope[2]`` to ``slope_low[19]``), hold +22.7 ps
at SS and +8.4 ps at FF (``samp_data[293]`` to ``beat_data[293]``), clock skew 23.1 ps, port skew 12.2 ps,
clock latency 332 ps at SS, workload power 198.7 mW at TT (139.8 mW in the register files, 4.7 mW
leakage), static drop 0.459% (VSS) and 0.446% (VDD) against 0.53%, DRC 0, 47,366 placed cells, line time
513 cycles.

The tops then failed in both revisions, and the run was stopped before its own checks:

.. code-block:: text

   B  fail hold/func/SS: -0.00283 ns (at least 0), line_strobe to u_line_timing.strobe_delay[0]$_DFF_P_/D
   B  fail hold/func/TT: -0.001667 ns (at least 0), the same path (shift mode alike)
   A, B  fail unlisted/shift: 110 crossings with no [[crossing]] entry: rst_core_n (asynchronous) to
         u_reset_control.chain_n[0] (clk_core), rst_link_n (asynchronous) to u_link_fifo.read_gray[4]

The line strobe's centring had stopped at +1.6 ps of hold in the ECO stage's view, where sign-off read
4.4 ps less at SS; it now keeps 5 ps of hold as well as its setup margin and tunes the threshold and size
of every cell of the path (commit ``c6ef07f``). The crossings are the reset pins' bypass under
``scan_mode``, which the crossing search now follows in the shift mode since ``scan_en`` is timed there;
two entries of the shift mode give their reason (commit ``014fa3a``).

Both tops were then laid out again from committed files on the development build, with the slice of the
clean run (its DEF and views byte for byte, commit ``014fa3a``), and signed off there. Revision A's full
run passed 28 checks and failed levels, because the development build's slice GDS differed from the clean
run's in its date fields, so that the slices' power was also left out of power and drop. With the clean
run's slice GDS in place, levels, power and ir passed in a run of their own, in A and in B:

.. code-block:: text

   A  SIGNOFF FAIL heather_tdi_1500-a: 28 passed; failed: levels
   A  drop 2.3226 % (VDD), 1.9873 % (VSS), at most 2.47; power 826.86 mW; levels PASS
   B  drop 2.325 % (VDD), 1.9867 % (VSS), at most 2.47; power 827.09 mW; levels PASS
   B  SIGNOFF FAIL heather_tdi_1500-b: 28 passed; failed: levels

Revision A's figures: setup +11.5 ps at SS, hold +11.8 / +18.8 / +6.4 ps at SS, TT and FF, line strobe
setup +11.5 ps at SS, clock skew 19.0 ps, port skew 15.3 ps, DRC 0, 18,005 placed cells. Revision B's: setup +11.7 ps at SS and hold +6.0 / +3.7 / +3.9 ps at SS, TT and FF, all on the line
strobe, clock skew 31.5 ps, port skew 23.8 ps, DRC 0, 17,855 placed cells.

The project's own checks (``make checks``) on the same layouts: scan shift passes through all 20 chains in both revisions (48,489 scan
flops, equal chain tables), the four-state reset passes on the RTL and both netlists, the abstracts leave
every reserved M7 track open, every macro is analysed at 3.76 mW (register file) and 4.12 mW (RAM) or
more, both tops' spare groups pass, the boundary comparison passes, and the 16-lane bench passes its eight
tests. Flat timing passes in both modes:

.. code-block:: text

   A  FLAT_TIMING PASS func SS: setup WNS 1.9 TNS 0.0, hold WNS 5.8 TNS 0.0 ps
   A  FLAT_TIMING PASS func FF: setup WNS 79.3 TNS 0.0, hold WNS 6.9 TNS 0.0 ps
   B  FLAT_TIMING PASS func SS: setup WNS 1.9 TNS 0.0, hold WNS 8.7 TNS 0.0 ps
   B  FLAT_TIMING PASS func FF: setup WNS 97.3 TNS 0.0, hold WNS 5.5 TNS 0.0 ps

The own drop analysis passes at release 3.0's split: the slice at 0.425% (OpenROAD) and 0.513% (the
router's analyzer), the top at up to 1.933% in A, both together at up to 2.347%. In B the top reads up to 1.919% and both together up to 2.333%. ``make check-cases`` catches
every bad input, and the hand-off folder of both revisions passes its read-back, drop-in and pin checks
(the top's first attempt stopped because revision B's spare map came only with B's checks, which were
still running).

One clean-clone run of every level
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A clean clone of commit ``e03869c`` then ran ``make -j3 signoff SIGNOFF_FLAGS=--record SIGNOFF_CORES=5
NUM_CORES=8`` from 07:06 to 09:54 UTC on 28 December 2026, with the lock folder beside it. The layouts
were built from committed files in the first ten minutes; the slice's sign-off ran from 07:16 to 07:57,
both tops' from 07:57 to 09:22, and the run ended with exit status 0 after ``make checks`` of both
revisions, ``make check-cases`` and the hand-off folder:

.. code-block:: text

   SIGNOFF PASS tdi_slice_1500: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF PASS heather_tdi_1500-b: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS heather_tdi_1500-a: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The slice's final DEF is byte for byte that of the clean clone of ``c75f727``, and the tops' final DEFs
those of the development build of ``014fa3a`` (MD5 compared), so every figure above stands: slice setup
+7.3 ps and hold +22.7 / +8.4 ps (SS / FF); A setup +11.5 ps, hold +11.8 / +18.8 / +6.4 ps; B setup
+11.7 ps, hold +6.0 / +3.7 / +3.9 ps on the line strobe; drop 0.459% (slice), 2.323% (A) and 2.325% (B);
power 198.75 mW (slice), 826.86 mW (A) and 827.09 mW (B). The tops' levels check passed in this run, with
the slices' power counted in the tops' power and drop. Mutants: 29 of 30 at every level, 18 of 20 (slice,
survivors 6, 100 and 102) and 19 of 20 (top, survivor 94; 27 outside control logic) in control logic.
The own checks gave again the flat timing, scan, chain, macro power, spare and 16-lane figures of the
development build, every bad-input case was caught, and the hand-off folder passed its read-back,
drop-in and pin checks in both revisions.

What failed on the way
----------------------

* Dropping ``scan_mode`` from the clip's entry term, as the plan's review row D6 asked, failed the bench's
  ``reset_both`` run (``pixel code 4095 in word fff0006d00006b80006bf6b1 under scan_mode``), because the
  interface holds the clip off under ``scan_mode`` and the bench checks every pixel word there. The term
  stays.
* The first routed slice at 666.6 ps left 24 router violations and 54.1% utilization (Slice, above).
* A trial of budgets at what one layout had met gave a layout at 53.1% with the samples 8 ps short, and a
  trial of ``scan_in`` at 405 ps lost the router at the register files' pin edges (25 violations); both
  were taken back.
* Sign-off's drop on the first slice with the new budgets failed VSS at 0.587% (Slice, above), and so did
  the first slice of the two-knee-set RTL, at a leaf buffer by a row's end; leaf buffers within 2 um of a
  row's end now go onto the straps (0.459% after).
* Placing the top's hold delay with LVT and SLVT buffers only, for the whole top, doubled its hold
  buffers (165 to 683 in A) and still left the line strobe to a step of its own; it was taken back.
* A width rule on the top's clock trunk was foretold 45 ps faster, but the router drew the trunk at the
  layers' own width; the trunk keeps double spacing only.
* The first clean-clone run of ``f419635`` was stopped for the slice's drop; a stale process of it then
  wrote into the second clone's sign-off folder, and that run was stopped too. A development-build top run
  was stopped by the host's memory limit while CI ran beside it, and was run again.
* The slice of the mended RTL holds 54.2% utilization against 52% within one point (``signoff/pending``).

Not checked
-----------

* Paths through the register files and calibration RAMs rest on their typical-only views and are
  estimates.
