r18: half-rate power and the window unit's clock gate
====================================================

In r14 the own power check (``scripts/power/power.sh``, final netlist with
extracted parasitics, typical corner) gave::

  idle: standard-cell power 8.1% of full load, limit 15%, pass
  half_rate: standard-cell power 61.9% of full load, limit 60%, FAIL

The r14 netlist, SPEF and the three SAIF files of the check were read again
with ``sta``, once with every instance reported and once with the data pins
of every flop held still, so that clock-pin power could be told apart. The
totals equal r14's (35.249, 19.680 and 2.352 mW with the SRAMs). The open
share of each gate is the high time of its enable over the window, which
agrees with its gated clock's toggles to three digits.

Diagnosis
---------

A saving of h mW at half rate and f mW at full load reaches 60% only when
h - 0.6 f is at least 0.557 mW, so only savings that fall harder on half
rate help. Three parts of the clock did not scale with the work:

.. list-table::
   :header-rows: 1

   * - part (r14)
     - full load (mW)
     - half rate (mW)
     - open full / half
   * - ``u_pfb_window.u_gate`` subtree and its 456 clock pins
     - 5.488
     - 4.673
     - 0.864 / 0.735
   * - north band tree
     - 1.700
     - 1.541
     - 1.000 / 0.906
   * - ungated branches, root and their 72 flops
     - 2.260
     - 2.260
     - always
   * - every other unit subtree
     -
     -
     - half/full 0.35 to 0.59

The window unit's single gate was requested by
``sample_wake | sample_valid | delay_write | (|stage[9:1])`` and the
coefficient write handshake, so all 451 flops of the unit and the four
memory clocks ran for the eleven cycles of the pipeline on every sample,
three on every fill sample. Its data registers need at most four of those
edges and the delay lines two. A cycle model of this reproduces the
measured shares (0.864 and 0.735). Smaller buffers across the unit
subtrees would not help, since those already scale at 0.59: halving them
was estimated to raise the ratio to 62.5%.

Fix
---

An enable change in ``rtl/pfb_window.sv`` with this report as its reason:
the datapath registers (290 flops) have a gate requested by ``|stage[8:1]``
and the three delay-line memories with their 84 read-capture flops a gate
requested by ``sample_wake | sample_valid``, both on the north band beside
the unit gate, so no third gating level is added. The coefficient store
stays on the unit gate, because a coefficient write can begin in the first
cycle of its request while the unit clock is already open for a sample, and
a gate requested by the write would open one edge late (design review row
D1). RTL assertions check that each new gate is open at every edge that can
change its registers; each was seen to fail with a narrower request.

.. list-table::
   :header-rows: 1

   * - synthesized netlist, no parasitics (typical corner)
     - before
     - after
   * - full load, standard cells (mW)
     - 19.828
     - 19.213
   * - half rate (mW)
     - 11.227
     - 10.236
   * - half rate over full load
     - 56.6%
     - 53.3%
   * - idle over full load
     - 3.0%
     - 3.1%
   * - open share of the datapath gate, full / half
     -
     - 0.727 / 0.485
   * - open share of the delay-line gate, full / half
     -
     - 0.333 / 0.167

The synthesized netlist has no clock tree, which added about 5 points to
the ratio in r14. The figures on the final netlist of the sign-off run are
in :doc:`r19_signoff`.

Not done: per-stage gates in the window datapath (estimated another 1.5
points), a gate of its own for the coefficient store (it needs the write
acknowledge one cycle later when a write meets a sample), and the flow-side
savings on the ungated branches (0.9 mW at most, estimated).
