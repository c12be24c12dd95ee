r22: a clean run's first ECO round, and the buffers of repair_design
===================================================================

``make signoff`` started in a fresh checkout of 937dfa1 with an empty build
folder, on 8 threads. Synthesis to detailed routing ran at 937dfa1 and
1af9aff, whose inputs to those stages are the same (the two commits change
only ``flow/eco.tcl``); the checkout moved to cfb9953 before the ECO
stage, and ``make`` went on from the routed database. Synthesis 106 s,
global placement 255 s, clock tree 183 s, global route 193 s, detailed route
1,930 s. Up to the routed database the figures equal r19's to the
picosecond, as the stage stamps and the fixed thread count lead one to
expect::

  cts: slow setup -0.011 ns (total -0.033), hold 0.047 ns
  global_route: slow setup -0.466 ns (total -7.783), hold -0.025 ns before repair
  global_route: slow setup 0.102 ns (total 0.000), hold 0.089 ns

First ECO round (cfb9953, 1,821 s)::

  eco: slow setup -0.354 ns (total -1.002), hold 0.048 ns before
  eco: fast setup 2.700 ns (total 0.000), hold -0.042 ns before
  eco: open: setup, hold, shift hold, slew, clock pin slew (shift hold -0.086 ns)
  [INFO RSZ-0034] Found 12 slew violations.
  [INFO RSZ-0035] Found 6 fanout violations.
  [INFO RSZ-0036] Found 12 capacitance violations.
  [INFO RSZ-0038] Inserted 12 buffers in 27 nets.
  eco: 14 buffers beside clock pins slower than 0.15 ns
  eco: 2 balancing buffers removed in front of gates whose latest sink was past 2.62 ns
      final |       0 |      57 |        2 |      0 |    10 |    +0.0% |    0.095 |      -10.3 |        0.0 |      1 | u_back.u_alarm_hist.window_level\[13\]$_DFFE_PP_/D
  [INFO RSZ-0032] Inserted 40 hold buffers.
  [INFO RSZ-0032] Inserted 6 hold buffers.
  eco: 216 cells new or resized, 216 changed in place, 2812 nets beside a changed cell, 74967 of 74969 nets routed again (full)
  eco: slow setup -0.435 ns (total -1.378), hold 0.132 ns after
  eco: fast setup 2.715 ns (total 0.000), hold 0.017 ns after

Hold, the shift mode's scan links and the clock pins closed; setup went
from +0.095 ns on the round's estimate to -0.435 ns after the reroute. The
worst path (a session on the round's database with its extraction, 2
threads)::

  u_csr.select_hist_high$_DFF_P_/Q
     8    0.115    0.728    0.641    2.941 ^ fanout24535/X (sg13g2_buf_1)
     1    0.010    0.079    0.399    3.340 ^ place22503/X (sg13g2_buf_4)
     4    0.337    2.123    1.529    4.869 ^ fanout26871/X (sg13g2_buf_1)
     8    0.078    0.501    1.020    5.889 ^ fanout26870/X (sg13g2_buf_1)
  ...                                 9.035   access_read_data[10]$_DFFE_PP_/D   -0.435 slack

``fanout26871`` is an ``sg13g2_buf_1`` that the round's ``repair_design``
put on a fanout split: it sits beside its driver at (1329.6, 1073.5) um and
drives ``fanout26870`` 640 um away. A session that ran the round again up
to its setup repair (4 threads; the same repair to the row) read the net at
0.238 pF and 1.50 ns on the placement estimate, against 0.337 pF and
2.12 ns extracted after the reroute. The estimate now reaches new nets
(:doc:`r21_eco_estimate`), but a 30% error on a 640 um net behind the
weakest buffer is still half a nanosecond.

Change (797bc1d, 5f6786d): ``repair_design`` in the ECO may not use
``sg13g2_buf_1``, ``sg13g2_buf_2`` or the three delay cells
(``ECO_DESIGN_DONT_USE``), and a slew miss that it leaves gets an
``sg13g2_buf_4`` a third of the way from the driver to its loads
(``ECO_BUFFER``). Sessions on r21's database (``6_3_eco.odb`` with its
extraction), each running the ECO's steps up to the setup repair:

.. list-table::
   :header-rows: 1

   * - session
     - worst setup after ``repair_design`` (ns)
     - slew misses left
   * - as in cfb9953
     - -1.933
     - 2, the 367 um net of ``_134214_`` (``sg13g2_xnor2_1``)
   * - buffers 1 and 2 barred (797bc1d)
     - -4.221: four ``sg13g2_dlygate4sd3_1`` in series on a fanout split
     - 0 after the slew buffer
   * - buffers 1 and 2 and the delay cells barred (5f6786d)
     - -0.491: three ``sg13g2_buf_4`` in series
     - 0 after the slew buffer
   * - as 5f6786d, with the loads over eight first moved behind one buffer
     - -0.598
     - 0 after the slew buffer

The setup repair starts from these figures. The last variant was not kept.
``repair_design`` still strings buffers in series on the long nets of
``u_back.u_tilt_fit``; with ``sg13g2_buf_4`` each adds about 0.35 ns, and
the setup repair that follows can size them but not take them out
(``-skip_buffer_removal``).

797bc1d ran as the first round of this run's continuation for 12 minutes
and was stopped when the first session showed the delay cells; its log is
not kept in ``runs/``. The continuation with 5f6786d is
:doc:`r23_signoff`.
