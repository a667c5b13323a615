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
