Runs
====

Each run that decided something has its own record. Slack is at the slow
corner in func, hold at the worse of the slow and fast corners, and area is
the standard-cell area without fill. Figures up to r05 are on estimated
parasitics, later ones on extracted parasitics.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold WNS (ns)
     - overflow
     - DRC count
     - area (um2)
   * - :doc:`r01_transform_width`
     - 91c82d3
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 754,194
   * - :doc:`r02_placed`
     - 0be4c35
     - placement
     - +0.049
     - 0
     - 
     - 
     - 
     - 
   * - :doc:`r03_clock_tree`
     - 6dbffec
     - clock tree
     - -0.316
     - -0.421
     - +0.031
     - 
     - 
     - 
   * - :doc:`r04_shift_mode`
     - 6dbffec
     - shift repair
     - +12.937 (shift)
     - 0 (shift)
     - +0.031 (shift)
     - 
     - 
     - 
   * - :doc:`r05_global_route`
     - 6dbffec
     - global route
     - -0.054
     - -0.067
     - +0.019
     - 0
     - 
     - 
   * - :doc:`r06_route`
     - 2150914
     - GDS
     - -2.396
     - -107.5
     - -0.452
     - 0
     - 0
     - 1,081,700
   * - :doc:`r07_eco`
     - 3740216
     - ECO, route redone, GDS
     - -0.543
     - -1.186
     - -0.134
     - 
     - 0
     - 1,085,024
   * - :doc:`r08_signoff`
     - 2150914
     - sign-off of r06
     - -2.396
     - -107.5
     - -0.452
     - 0
     - 0
     - 1,081,700
   * - :doc:`r09_signoff_eco`
     - 3740216
     - sign-off of r07
     - -0.543
     - -1.186
     - -0.389 (shift)
     - 
     - 0
     - 1,085,024
   * - :doc:`r10_clock_depth`
     - 1c64e88
     - clock tree, trial without inferred gates
     - +0.019
     - 0
     - +0.031
     -
     -
     -
   * - :doc:`r11_own_checks`
     - af2597b
     - own checks on bad inputs
     -
     -
     -
     -
     -
     -
   * - :doc:`r12_clock_tree`
     - 90bd044
     - clock tree, insertion 2.742 ns
     - -0.030
     - -0.030
     - +0.027
     -
     -
     -
   * - :doc:`r13_signoff_clean`
     - 90bd044
     - make signoff from a clean checkout, GDS and sign-off
     - -0.640
     - -6.99
     - -0.111 (shift)
     - 0
     - 76,250 (minimum area)
     - 1,110,852
   * - :doc:`r14_signoff_eco`
     - 70a371a
     - ECO redone, GDS and sign-off
     - -0.618
     - -5.99
     - -0.006
     - 0
     - 0
     - 1,115,016
   * - :doc:`r15_wire_estimate`
     - ffcbecf
     - r14's routed database timed three ways, wire estimate fitted
     - -0.631 (extracted), +0.191 (global route)
     - -21.95 (extracted)
     -
     -
     -
     -
   * - :doc:`r16_eco_structure`
     - 92277c6
     - fixes moved to their stages; incremental reroute tried on r14's routed database
     -
     -
     -
     -
     - 27 left after 11 passes (incremental)
     -
   * - :doc:`r17_register_port`
     - 978a427
     - register port capture, synthesized netlist
     - +3.563 (zero wire, read path)
     -
     - +0.426 (zero wire)
     -
     -
     - 941,888 (synthesis, with scan)
   * - :doc:`r18_half_rate_power`
     - 978a427
     - window unit gates, power on the synthesized netlist
     -
     -
     -
     -
     -
     -
   * - :doc:`r19_signoff`
     - 979df41, d8c3fef
     - make signoff from a clean checkout, GDS and sign-off
     - -0.358
     - -0.40
     - +0.012
     - 0
     - 0
     - 1,123,449
   * - :doc:`r20_eco_round`
     - 98e5dbb
     - second ECO round on r19, GDS and sign-off
     - -0.429
     - -4.30
     - -0.036
     - 0
     - 0
     - 1,124,295
   * - :doc:`r21_eco_estimate`
     - cfb9953
     - third ECO round on r20 with the estimate of edited nets, GDS and sign-off
     - +0.081
     - 0
     - +0.006 (reg_ack output hold, shift)
     - 0
     - 0
     - 1,125,721
   * - :doc:`r22_eco_first_round`
     - 937dfa1, cfb9953
     - make signoff from a clean checkout, stopped after the first ECO round
     - -0.435
     - -1.38
     - +0.017
     - 0
     - 0
     - 
   * - :doc:`r23_signoff`
     - 5f6786d, 59eb189
     - make signoff continued from r22's routed database: three ECO rounds, GDS and sign-off: SIGNOFF PASS
     - +0.150
     - 0
     - +0.009 (reg_ack output hold, shift)
     - 0
     - 0
     - 1,126,029
   * - :doc:`r24_signoff_pass`
     - 5f6786d
     - fourth ECO round on r21, GDS and sign-off: SIGNOFF PASS
     - +0.080
     - 0
     - +0.007 (reg_ack output hold, shift)
     - 0
     - 0
     - 1,126,075
   * - :doc:`r25_release_clean`
     - 4ee60e7
     - make signoff from a clean checkout in one run: SIGNOFF PASS, r23's figures
     - +0.150
     - 0
     - +0.009 (reg_ack output hold, shift)
     - 0
     - 0
     - 1,126,029
   * - :doc:`r26_range_eco`
     - 42b3463 to f70bf5e
     - release 2.1 ECO on r23's database: lifted, placed, clocked, stitched and routed (try 9); not closed
     - -13.844 (-3.044 after repair, estimate)
     - -719.5
     - -0.870
     - 
     - 30 (try 9)
     - 
   * - :doc:`r27_range_eco`
     - a0a9704 to 864ea59
     - release 2.1 ECO on r23's database: placed by the global placer, repaired before and after its route, routed and antenna-clean with 0 release cells changed (try 12), views and sign-off run; setup, clock pin slew and one port skew miss
     - -0.305
     - -0.716
     - +0.013
     - 
     - 0
     - 
   * - :doc:`r28_range_eco`
     - 514de9e to c49b7d0
     - release 2.1: RANGE comparison registered a step before the strobe; repair round that routes again the nets of cells whose pins it swapped, routed clean in its first pass with 0 release cells changed; views and sign-off run; setup misses on release 2.0's integrator update
     - -0.505
     - -5.875
     - +0.013
     - 
     - 0
     - 
   * - :doc:`r29_range_eco`
     - bd59342
     - release 2.1: integrator limit joined through each register's scan multiplexer, gates on leaves without registers, release slew misses buffered; first repair round signed off but for two setup endpoints of the change's own logic and two scan_en leaves at fanout 9; sizing round -0.051 ns
     - -0.063
     - -0.068
     - +0.013
     - 
     - 0
     - 
   * - :doc:`r30_range_eco`
     - d55bc17 to e4bec13
     - release 2.1: shallow input copies, repair margin 0.18 ns before the route, first round passing two diode shorts on, sizing round, clock-pin round for a new flop; sign-off run: 29 checks passed, setup misses by 0.0187 ns on one release 2.0 endpoint; every own script passes
     - -0.019
     - -0.019
     - +0.013
     - 
     - 0
     - 
   * - :doc:`r31_range_eco`
     - d3c4a28 and a2cfe1e
     - both releases from an empty build; release 2.0 signed off again with r23's figures; release 2.1 with the twelve feedthrough buffers left out of the join: the first repair round met every check, sign-off run: SIGNOFF PASS (30 checks); every own script passes
     - +0.176
     - 0
     - +0.013
     - 
     - 0
     - 
