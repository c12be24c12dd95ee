r25: release 2.0 from a clean checkout in one run
=================================================

``make signoff`` ran once, uninterrupted, in a fresh checkout of 4ee60e7
with an empty build folder, on 8 threads (exit 0 after 11,357 s, 3 h 9 min,
beside other runs on the machine). Stage times from the run's own
``runtimes.txt``::

  synth 99 s  floorplan 5 s  macros 2 s  pins 3 s  grid 4 s  global_place 271 s
  scan_chains 2 s  repair 73 s  cts 200 s  shift 87 s  global_route 224 s
  route 2392 s  eco 1991 s  eco2 2014 s  eco3 101 s  final 4 s  gds 11 s  views 35 s

The third ECO round found nothing open and passed its input on. The
result repeats r23 to the last digit, so release 2.0's database is
rebuilt from committed files by one command::

  SIGNOFF PASS amble_dlm: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  figures: setup_slack_ns=0.15027 hold_slack_ns=0.009401 cell_area_um2=1.126e+06 wire_length_um=3.8039e+06 power_mw=27.281
  2_4_grid.odb   cells 63419  utilization 54.29%
  final.odb      cells 76010  utilization 60.64%
  clock_insertion: pass, insertion delay 2.677 ns, limit 2.7 ns
  gating_share: pass, 98.7% of flops behind clock gates, limit 85%
  idle: standard-cell power 9.6% of full load, limit 15%, pass
  half_rate: standard-cell power 59.4% of full load, limit 60%, pass
  tm2_spacing: pass; scan flush and reset x-simulation pass; view_check: pass

(``hold_slack_ns`` is the shift-mode output hold of ``reg_ack``; the
register-to-register hold at the fast corner is +0.0136 ns, as in r23.)

The release 2.1 stages were not part of this run: 4ee60e7 has none. They
start from this database (see :doc:`r26_range_eco`).
