Static drop at the top with the bump model
==========================================

The top's first whole sign-off run (``heather_tdi-a``, layout of commit ``7262444``) fed each rail over
its 65 M9 strap pins and read VDD 1.81% and VSS 2.49% (17.4 mV at ``u_slice1``), against the top's share
of 2.25%. The plan feeds the rails from bumps instead (design review R8). This record covers the bump
model, how the analyzer handles a hardened block's supply pins, the project's own drop analysis and the
runs behind each figure.

Bump model
----------

``scripts/bump_sources.py`` reads the top's DEF and writes the plan's model: 16 um pads at a 50 um pitch
a rail, VDD pads at (25 + 50 i, 25 + 50 j) um and VSS pads at (50 + 50 i, 50 + 50 j) um from the die's
south-west corner, and source points 2 um apart on every M9 strap of the pad's rail under the pad. It gives
80 VDD pads (990 points) and 75 VSS pads (703 points) in revision A, and 80 and 60 pads (880 and 684
points) in revision B. The points stand in ``signoff/heather_tdi_bumps_a.toml`` and ``_b.toml``, which
the top's sign-off configuration includes by revision; ``make check-ir`` fails if they differ from the
points of the current DEF.

How the analyzer sees a slice
-----------------------------

The drop analysis (OpenROAD's, which sign-off's ir uses) gives each supply pin of an instance one node,
puts the instance's whole current there, and ties that node through a 1 mOhm terminal link to the middle of
every rectangle of the pin. A slice's 38 M6 pins of a rail therefore become one node, and the grid alone
decides how the slice's current divides among them. Sign-off's voltage file shows one node for each slice
pin (``u_slice1,VSS,M1,310.4940,106.0550``), not one for each rectangle.

Sign-off's abstract has each pin as one 165.6 um rectangle, so the slice's current enters at the pins'
middles, and most of the drop lies on the few microns of 0.288 um M6 between a middle and the nearest top
via. The stand-in of commit ``6f19f30`` cut the pins into 4.32 um pieces but kept one slice instance, so
its pieces were still tied together through the terminal links and did not take equal shares. That made
each slice a near-ideal conductor from its south edge to its north edge, and the southern rows drew their
current through it from the bumps further north.

The project's own analysis
--------------------------

``make check-ir`` runs the same analyzer in OpenROAD (``flow/scripts/ir_drop.tcl``) with the platform's
resistances set per square as sign-off sets them (M8 and M9 at M7's 0.401 ohm a square), the instance power
of the top's sign-off run and the bump points as sources. ``scripts/slice_pin_loads.py`` writes a copy of
the top's DEF for it:

- Each slice instance loses its supply pins, and each of its M6 supply pins is cut at the slice's own M5-M6
  vias into pieces centred on the vias (4.32 um apart, the M5 strap pitch). The strap ends beyond the end
  vias become pieces that draw nothing.
- Every piece is a placeholder instance of a generated master whose one pin is that piece, so each piece
  has its own node and draws its own current.
- The slice's 39 M5 straps a rail and its 1,482 M5-M6 vias a rail are copied in from its final DEF, so
  that the pins are joined as they are in the slice and not through the analyzer's links.
- Each piece draws the power of the slice's instances that it feeds, from the slice's sign-off power table
  and final DEF. A cell's current runs along its rails to the nearest M5 strap of each net and up that strap
  to the nearest M6 strap, so it is given to the via nearest to the cell. A register file's M4 pins cross
  every strap over it, so its power is spread evenly over the vias under it.

The same DEF also runs with the slice's power split equally over its vias. Neither split is the worse one
on both rails (see below), so both must pass the top's share of 2.25%. The slice runs alone, fed over its
M6 pins, against its share of 0.75%. ``scripts/ir_sum.py`` then adds the top's worst drop and the slice's
worst drop of each rail and fails the check above 3%. It does so with sign-off's power and again with each
register file at the required 1.5 mW and each calibration RAM at 2.5 mW.

Figures
-------

All runs are on the layouts of the first full pass, commit ``7e02796``: top ``heather_tdi/a`` with slice
``tdi_slice/a`` (power of sign-off runs ``heather_tdi-a`` and ``tdi_slice-a``), and top ``heather_tdi/b``
with slice ``tdi_slice/b`` (runs ``heather_tdi-b`` and ``tdi_slice-b``), since each top holds its own
revision's slice.

.. list-table::
   :header-rows: 1

   * - run, top's drop VDD / VSS
     - revision A
     - revision B
   * - sign-off ir, current at the pins' middles
     - 3.71% / 4.44%
     - 4.08% / 5.07%
   * - one slice instance with cut pins (commit ``6f19f30``)
     - 1.02% / 1.57%
     - 1.14% / 1.84%
   * - pieces, M6 pins alone (``IR_MESH`` empty), shared by instance
     - 2.54% / 5.16%
     - not run
   * - ``make check-ir``, ``top_equal.log``: pieces with the M5 straps, equal split
     - 1.88% / 4.68%
     - 2.10% / 5.22%
   * - ``make check-ir``, ``top_signoff.log``: pieces with the M5 straps, shared by instance
     - 2.37% / 4.58%
     - 2.45% / 5.03%
   * - ``make check-ir``, ``top_required.log``: as above, required macro power
     - 1.24% / 2.70%
     - 1.32% / 3.25%
   * - ``make check-ir``, slice alone, both powers
     - 0.63% / 0.61%
     - 0.54% / 0.52%
   * - ``make check-ir``, sum of the levels, sign-off power
     - 3.001% / 5.19%
     - 2.99% / 5.55%
   * - ``make check-ir``, sum of the levels, required macro power
     - 1.87% / 3.30%
     - 1.86% / 3.78%

The check fails on both revisions. These are its lines for revision A::

    sum_signoff: IR SUM VDD: top 2.371 % (share 2.25 %) + slice 0.630 % (share 0.75 %) = 3.001 % (limit 3 %), fail, top over 2.25 %, sum over 3 %
    sum_signoff: IR SUM VSS: top 4.584 % (share 2.25 %) + slice 0.606 % (share 0.75 %) = 5.190 % (limit 3 %), fail, top over 2.25 %, sum over 3 %
    top_equal: IR VSS: fail, worst drop 32.77 mV (4.681 %, limit 2.25 %) at u_slice1_VSS_0_0 (228.0120, 6.0320) over 259126 pins
    top_signoff: IR VDD: fail, worst drop 16.59 mV (2.371 %, limit 2.25 %) at u_slice2_VDD_11_0 (405.6120, 53.9360) over 259126 pins

Where the drop is
-----------------

Without the terminal links across each slice the top's grid misses its share in two places:

- VSS in the southern rows. The lowest VSS pads stand 50 um from the south edge, and the slices' southern
  rows and the top's input buffers must reach them through the M9 and M8 straps. In revision A the VSS
  pieces of ``u_slice1`` read 23 to 32 mV on its four lowest M6 straps (y = 6 to 19 um) and 3 to 5 mV on
  the highest, and the top's own input buffers read 28.1 mV (``input338``, against 11.0 mV in the stand-in
  of commit ``6f19f30``). The slice's M5 straps take only part of this: 5.16% without them, 4.58% with them.
- VDD at the west end of ``u_slice2``. A VDD M7 strap stands 2.3 um west of its west edge, in the channel,
  so the first strap over its pins is 9.98 um inside. The register-file column at the slice's west edge puts
  7.0 mW on each of the two westmost via columns (4.5 mW in the equal split), and that current runs along
  the 0.288 um M6 pins to the strap: 2.37% with the sharing by instance. The slice's east end is 8.1 um
  from the nearest strap inside, and the equal split's worst VDD drop (1.88%) lies there, as does revision
  B's (2.45% by instance).

Both are faults of the top's grid under the bump model, not of the analysis. Neither is fixed here.

Other drop runs
---------------

``make ir-lumped`` runs the analysis with the slice abstract as it is, to show that it is sign-off's apart
from the inputs. Fed at the bump points it read 3.75% / 4.74% in revision A, and fed over the 65 M9 strap
pins 1.81% / 2.49%, which are the figures of sign-off's runs (12.6 and 17.4 mV).

``make check-ir-early`` runs on the top's floorplan DEF before any standard cell is placed, with the same
placeholders, the slices' M5 straps, each slice at 190 mW split equally over its vias and each calibration
RAM at 2.5 mW. On the floorplan of commit ``7e02796`` it read 2.02% / 5.00% in revision A and fails on
VSS, at the same two places. With one slice instance and cut pins it had read 1.09% / 1.65%.

Bad inputs
----------

``make check-ir-case`` must see two failures. The sum of the two small logs in ``tests/cases``
(``ir_sum_top.log`` and ``ir_sum_slice.log``, VSS 2.30% + 0.72%) must fail over 3%. The levels' shares
add up to exactly 3%, so the sum can only pass 3% where a level is over its share, and the case has the top
over its share as well. Then the top analysis of revision A with every instance's power tripled must fail
its limit. Both were caught: the tripled run read 7.11% / 13.75%, three times the figures above, which
fail already, so this case no longer tells a passing grid from a failing one.

Not checked
-----------

- The slice's current enters the top's grid at its M5-M6 vias. The slice's rails and its M1 to M4 vias are
  not in the top's analysis, and the slice's own run takes its M6 pins as ideal. The sum of the two worst
  drops, which lie at different places, stands for the drop at a cell and is not a joint analysis.
- The slice's rail ends on M1 and M2 at its edges, which the abstract lists as pins, are left out.
- The figures above are those of the first full pass. The new outline's follow below.

On the new outline
------------------

The new outline has fewer bumps and, after the early runs, a denser grid: two pairs of M8 and M9 straps a
pitch, and two 0.68 um M7 pairs in each group (runs/closure_outline.rst). The router's own analyzer now
runs beside OpenROAD's on the sign-off power and in the early analysis, since with one pin a placeholder
both read the same inputs. ``make check-ir`` in the clean-clone run of the release (layouts of commit
``25ef635``, power of that run's sign-off), revision A and then revision B:

.. list-table::
   :header-rows: 1

   * - run
     - VDD (A / B)
     - VSS (A / B)
     - limit
   * - top, by instance (OpenROAD)
     - 1.44% / 1.44%
     - 1.73% / 1.71%
     - 2.25%
   * - top, equal split
     - 1.11% / 1.11%
     - 1.76% / 1.74%
     - 2.25%
   * - top, required macro power
     - 0.71% / 0.71%
     - 1.14% / 1.12%
     - 2.25%
   * - top, by instance (router's analyzer)
     - 1.44% / 1.44%
     - 1.41% / 1.41%
     - 2.25%
   * - slice (OpenROAD, as sign-off)
     - 0.53%
     - 0.67%
     - 0.75%
   * - slice (router's analyzer)
     - 0.756% (fails)
     - 0.747%
     - 0.75%
   * - both levels, OpenROAD
     - 1.97% / 1.97%
     - 2.40% / 2.38%
     - 3%
   * - both levels, router's analyzer
     - 2.20% / 2.20%
     - 2.16% / 2.16%
     - 3%

Sign-off's own ir, which puts each slice's current at the middle of its straps, read 2.12% / 1.84% in both
revisions on the same layouts.

Every top run passes its share, and every sum passes 3%. The router's analyzer reads the slice's hot spot
(``macro_clock_column3``, a register file column buffer by the slice's east edge) 43% higher than
OpenROAD's and sign-off's (5.29 against 3.71 mV on VDD), while their average drops differ by 10%. The
check therefore fails on the slice run of the router's analyzer, and ``check_ir_slice_router`` in
``signoff/pending`` lists it. The early analysis of the final floorplans reads 1.18% / 1.84% (OpenROAD)
and 1.19% / 1.52% (router) in both revisions.


The slice's hot spot
--------------------

Both analyzers put the slice's worst drop at ``macro_clock_column3``, one of the register file clock
branch's nine column buffers, and at the east trunk buffer; the router's read 5.29 mV and OpenROAD's 3.71
mV on VDD. Each of these buffers draws about 30 uW, and the cells around them are no denser than around
the other column buffers (1.2 to 1.5 mW within 10 um of each). The difference is the rail: the flow had
placed both at the end of a row segment beside a register file's halo, where the rails' nearest M2-M5 via
stood about 2.5 um away along 18 nm M1 and M2 rails, and the voltage fell along those rails. The two
analyzers differ most on such rail segments; why they differ was not found.

Commit ``41739b8`` moves each branch buffer after the tree is built to the nearest free place in its own
or a nearby row where both a VDD and a VSS M5 strap cross the cell, at least two sites from the row's
ends, and fixes it there (``flow/tdi_slice/cts_post.tcl``, section SUPPLY TAPS). The buffers moved by 0 to
11 um, and the register file clock lead at FF in the tree stage went from 48.6 to 49.7 ps.

``make check-ir`` in the clean-clone run of commit ``0a04306`` (layouts and power of that run's sign-off),
revision A and then revision B:

.. list-table::
   :header-rows: 1

   * - run
     - VDD (A / B)
     - VSS (A / B)
     - limit
   * - top, by instance (OpenROAD)
     - 1.44% / 1.44%
     - 1.73% / 1.71%
     - 2.25%
   * - top, equal split
     - 1.11% / 1.11%
     - 1.76% / 1.74%
     - 2.25%
   * - top, required macro power
     - 0.71% / 0.71%
     - 1.14% / 1.12%
     - 2.25%
   * - top, by instance (router's analyzer)
     - 1.44% / 1.44%
     - 1.41% / 1.41%
     - 2.25%
   * - slice (OpenROAD, as sign-off)
     - 0.40%
     - 0.42%
     - 0.75%
   * - slice (router's analyzer)
     - 0.54%
     - 0.57%
     - 0.75%
   * - both levels, OpenROAD
     - 1.84% / 1.83%
     - 2.15% / 2.13%
     - 3%
   * - both levels, router's analyzer
     - 1.98% / 1.98%
     - 1.98% / 1.98%
     - 3%

Every run passes, and ``check_ir_slice_router`` is gone from ``signoff/pending``. The slice's worst drop
is now at a clock tree buffer (``clkbuf_4_16__f_clk_core``, 2.78 mV in OpenROAD's analyzer and 3.78 mV in
the router's); the router's analyzer still reads the slice's worst spot about a third higher than OpenROAD's
(it read 43% higher at the old hot spot), and why the two differ was not found. Sign-off's ir read the slice
at 0.397% / 0.420% and each top at 2.12% / 1.84%.
