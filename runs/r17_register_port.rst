r17: register port crossing into clk_core
=========================================

Sign-off of r14 failed setup on the register bank's read multiplexer::

  fail setup/func/slow_1p08V_125C: -0.61799 ns (at least 0),
    access_address[0]$_DFF_P_/Q to access_read_data[0]$_DFFE_PP_/D;
    20 of 14759 endpoints miss, by 5.989 ns in all
  figures: ... timed_endpoints=45020 exceptions=10 excepted_endpoints=3956

Diagnosis
---------

``access_address``, ``access_write`` and ``access_write_data`` were the
``clk_reg`` holding registers of the port. The decode, the write enables of
every configuration register and the 64-way read multiplexer in ``csr`` ran
straight from them, so all those paths were crossings, timed only by the
7.27 ns max delay between the clocks with hold cut. The multiplexer's
select was the address register itself, which fanned out through
``sg13g2_buf_1`` buffers driving up to 152 fF once routed. Buffer sizing
would only have moved the miss, and 3,956 endpoints would still have had
no hold check.

Fix
---

The specification and the interface were changed first, then the RTL:

- The core copies address, write flag and write data into 45 capture
  registers once, through a clock gate that only the rise of the
  synchronized request opens, and raises its own request one cycle later.
  Everything after the capture is ordinary ``clk_core`` logic, timed with
  hold, derates and uncertainty. The crossing bound stays as it was and now
  covers only the capture registers and ``reg_rdata``.
- The read takes two register stages: a select stage (23 register selects,
  two one-hot groups of eight for the 64 table entries, and three region
  selects) behind a clock gate of its own, then an AND-OR data stage into
  the read data register. A full one-hot entry select first took the
  starting utilization to 54.55%, past the half point that the frozen
  outline allows; the two groups brought it to 54.17%.
- The read acknowledge comes at ``clk_core`` edge 3 or 4 after the
  synchronized request (was 1 or 2). The interface gives the latency in
  both clocks and the outcome of each reset in every phase of a transfer.

A reading of the changed sections against the requirements, without the
RTL, reported eight cases (design review rows C6 to C13). Traced through
the RTL, all eight were faults of the text, which was corrected, and the
``resets`` run gained four cases (a core reset with the request held past
the release, a request held through a port reset, a port reset during a
``COEF[k]`` write and during a held-off write). Each new check was seen to
fail on a wrong expectation.

.. list-table::
   :header-rows: 1

   * - figure
     - before (frozen RTL)
     - after
   * - endpoints under the clk_reg/clk_core bounds, OpenSTA on the synthesized netlist
     - 1,890
     - 80 (46 into clk_core, 34 back)
   * - excepted endpoints, sign-off ``--early`` on the synthesized netlist
     - 3,800 of 23,690
     - 180 of 23,971
   * - read path slack, slow corner, zero wire (ns)
     - +2.651
     - +3.563 (data stage), +4.209 (select stage)
   * - bench, coverage (lines / branches), mutants
     - pass, 97.3% / 96.0%, pass
     - pass, 97.7% / 96.6%, pass
   * - crossings, on the floorplan database
     - pass
     - pass, 9 of 9; failed on all 45 capture registers with the gate removed

The routed figures are in :doc:`r19_signoff`.
