Design review
=============

The plan was reviewed before design work by readers who had no part in it
and were given only the requirements and the plan. Each finding below was
shown with a concrete failing case. A second reading of the plan and the
requirements, also without running anything, added items S1 to S3. Items
C1 to C5 are the hazards of the capture stage that took the register bank off
the ``clk_reg`` holding registers. Items C6 to C13 came from a reading of the
requirements and of the changed sections of the specification, without the
RTL. Each of their cases was then traced through the RTL, which already
behaves safely in all eight, so their fixes are to the text. Item D1 came up
when the window's clock gate was split. The
specification (:doc:`spec`, :doc:`interface`) carries every fix. Items G1
to G6 came from a reading of the requirements and of the changed sections
for release 2.1's code range, without the RTL. The fix proposed for G2 would
change the defined behaviour and was not adopted. The last
column names the testbench run (``+case=NAME``) or flow run that covers the
case.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 33 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - The tuner steps on the sample after a dwell's last sample. The dwell-end
       work runs 1,300 to 1,570 cycles later, after the segment counter has
       moved, so segment s's powers land in segment s+1's windows.
     - high
     - Every frame carries the segment number current at its first sample,
       and all dwell-end work uses that tag. A dwell is complete at its last
       sample.
     - ``sweep``: a distinct level per segment and ``smp_start`` right after
       each dwell, levels and histograms against the model
   * - R2
     - With natural bin numbers, outputs 128 to 255 are negative
       frequencies: a pilot at -5 MHz is placed one segment too high, a
       known tilt is fitted 13.5% too steep, and a channel across the
       segment centre cannot be summed in one walk.
     - high
     - Bins in frequency order (``k XOR 128``), the last-frame pass reads in
       that order, and a window's frequency is ``256 * segment + centre -
       128``. The read deadline becomes 1,365 cycles.
     - ``tilt``: pilots at +5 and -5 MHz in two segments with a known tilt,
       and a channel across the centre
   * - R3
     - Pilots only in segment 0 of 16: the loop integrates the same stale
       error 16 times per measurement and runs to the clamps.
     - medium
     - The loop advances only after a fit, and the fit waits until every
       pilot has a new level (see S1). ``eq_strobe`` still pulses at every
       dwell end.
     - ``settle``: 16 segments, one pilot segment, closed loop, codes settle
   * - R4
     - Firmware enables, then the tuner's first ``smp_start`` advances the
       counter to 1, so every segment is labelled one too high.
     - high
     - After enable the segment state is "no segment", and the first
       ``smp_start`` gives segment 0. The interface gives the bring-up order.
     - ``sweep``: enable, then start at segment 0, check which windows get
       the first dwell
   * - R5
     - An alarm update reads a histogram word at t and writes it at t+3; a
       firmware clear at t+1 is overwritten and the counts return.
     - low
     - Read-and-clear is one operation on the store, held off while an
       update of the same word is in flight.
     - ``histogram``: read-and-clear issued during alarm updates of the same
       words
   * - R6
     - The core reset falls one register cycle before the acknowledge
       reaches ``clk_reg``, and ``reg_ack`` rises during the core reset with
       reset-value data. A register-port reset between two request
       synchronizer edges lets the core take a request from logic in reset.
     - high
     - Each domain's handshake synchronizers are also cleared by the other
       domain's reset, released through a ``reset_sync`` in their own clock
       (refined by S2).
     - ``resets``: each reset alone and both, at minimum length, in every
       cycle of a transfer
   * - R7
     - At a spacing of 7, or 12 at half rate, pausing issue on the window's
       write cycle leaves a butterfly write-back on the port that the window
       writes.
     - medium
     - Issue skips the slot whose write-back meets a window write, known 12
       cycles ahead; the skipped slot's B-port reads serve the power pass.
     - ``spacing`` and ``half_rate``, with the RTL assertion of one user per
       bank port per cycle
   * - R8
     - A pilot nested in a channel, a shared boundary bin, or a table out of
       order: one in-order walk with one sum gives a window nothing.
     - medium
     - Windows of a segment in ascending start order, at most two over any
       bin, two running sums; a window that breaks the rule is rejected,
       loses its level and sets ``STATUS.TABLE``.
     - ``windows``: nested, shared-boundary and reversed tables
   * - R9
     - With full-scale I and Q the first stage gives 46,340, above a 16-bit
       field.
     - low
     - Butterfly outputs saturate, in the model too.
     - ``full_scale``
   * - R10
     - With 85% of about 5,800 flops gated, about 870 flops are clocked
       every cycle: idle is about 32% and half rate about 66% of full load.
     - high
     - Two-level gating, a band gate near the root enabled only while work is
       in flight, at most 2% of flops ungated.
     - power of the synthesized netlist with the ``workload``,
       ``half_rate`` and ``idle`` activity
   * - R11
     - An outline sized from the pre-scan netlist starts at about 58% once
       scan flops are swapped in.
     - medium
     - The outline is sized with every flop counted as its scan flop, and
       scan replacement runs before the grid.
     - utilization measured on the floorplan after scan replacement
   * - S1
     - Pilots P0 in segment 0 and P1 in segment 1, the tuner stays on
       segment 0 for many dwells. Each dwell refreshes P0 and the loop
       advances with P1's stale level, so P1's error is integrated once per
       dwell and an integrator runs to its clamp.
     - high
     - The fit runs only when every enabled pilot window has a new level
       since the last fit. Other dwell ends hold the codes and still pulse
       ``eq_strobe``.
     - ``settle``: pilots in segments 0 and 1, many dwells on segment 0
   * - S2
     - The other domain's reset clears a synchronizer flop that running
       logic samples, which can then go metastable. A core reset clears the
       captured read data while ``reg_ack`` is up, so the requester can take
       0 as data after the counts were already cleared.
     - high
     - Only the first flop of a handshake synchronizer is cleared by the
       other domain's reset, and two uncleared flops follow it. Address,
       write data and read data cross in flops without reset. Minimum reset
       length 400 ns.
     - ``resets``; the ``crossings`` check of sign-off
   * - S3
     - A pilot window is moved to another segment while the monitor runs.
       The next fit takes its old level at the new frequency and acts on a
       wrong slope until the new segment is measured.
     - medium
     - Writing a window definition makes its level invalid and clears its
       fresh flag, as does enabling the monitor. Such writes are held off
       while a dwell end is in flight, so no result for the old definition
       is stored after the write.
     - ``reprogram``
   * - C1
     - The register decode, the write enables of every configuration
       register and the 64-way read multiplexer took the ``clk_reg`` address
       register directly, timed only by the one-period crossing bound without
       a hold check. The routed design of r14 missed setup by 0.618 ns on 20
       read data endpoints, where the address fans out to the multiplexer.
     - high
     - Address, write flag and write data are captured once in ``clk_core``,
       and the decode, the writes and the read multiplexer start at the
       capture registers as ordinary core paths. The read multiplexer has a
       select stage and a data stage.
     - the ``slack`` check of sign-off; the endpoints under the crossing
       bound counted on the synthesized netlist
   * - C2
     - The holding registers are loaded at the ``clk_reg`` edge that raises
       the request, and only the one-period bound limits their paths. A
       capture taken as the request arrives could see them still settling.
     - high
     - The capture gate opens only on the rise of the synchronized request,
       three core cycles after the first synchronizer flop takes the
       request. The echo comes from the capture's own request flop, so the
       holding registers are not reloaded before the capture.
     - the ``crossings`` check of sign-off, with the holding registers
       listed as a qualified crossing into the capture registers; every
       testbench run
   * - C3
     - A core reset after the capture. The capture registers have no reset,
       and a request that stays up across the reset must not be performed
       with a copy taken before it, nor be lost.
     - medium
     - The capture's request flop is reset with the core. A request that is
       still up rises again in the core after the reset and is captured
       anew.
     - ``resets``: core reset in every cycle of a write and a read, outcome
       and first access after the release checked
   * - C4
     - A port reset removes a request after the register bank took it. The
       next request is captured while the old access is still in flight
       (a ``COEF`` write waiting for ``u_coef``, a histogram read, a read in
       its data stage), which would then finish with the new address.
     - medium
     - The bank copies the coefficient address and data, the histogram word
       and the read selects at the edge that takes the access, and commits a
       register write at the next edge. A new capture needs the request to
       fall and rise in the core, two core cycles at least, and the bank's
       clock runs in every cycle while it is busy.
     - ``resets``: port reset in every cycle of a ``COEF_LOW`` write and
       read, and a read in the first cycle after the release; the
       ``COEF`` and histogram paths rest on the structure
   * - C5
     - The capture and select registers have no reset, and their decode
       feeds clock requests and gate enables. An unknown address after power
       up could leave an enable unknown.
     - low
     - Every use of the decode is qualified by the request flop or the bank
       state, which are reset.
     - the four-state reset simulation (``scripts/reset_xsim``): no control
       output unknown after reset, and a read in the first cycle after it
   * - C6
     - The text did not say which signal crosses into ``clk_core``. Were
       ``reg_req`` itself synchronized, the core would capture 22 to 29 ns
       after ``reg_req`` arrives, before the holding registers load, and the
       second of two back-to-back writes would use the first one's address
       and data.
     - high
     - None in the RTL. The port's request flop crosses, and it is set at
       the same ``clk_reg`` edge that loads the holding registers, through
       the same enable. The capture follows at least three core edges after
       the first synchronizer flop takes it, and the port takes no new
       request until the echo and acknowledge are seen low. The text now
       says so.
     - every testbench run: back-to-back writes to different registers
       with inputs driven 2 ns after the ``clk_reg`` edge (the six writes
       of each monitor enable in ``resets``), checked through the codes and
       by reading back
   * - C7
     - ``rst_core_n`` asserted while ``reg_ack`` is 1 and the requester
       still holds ``reg_req``. The request is performed again after the
       reset, against "was then reset". A requester that drops ``reg_req``
       during the repeat and starts its next request would take the
       repeat's acknowledge for it, with wrong data, and stay one
       acknowledge behind.
     - high
     - None in the RTL for the acknowledge. The port starts a request only
       when a ready flag that the core reset clears has returned and the
       echo and acknowledge of the old request are seen low, so the next
       request waits until the repeat has finished. The repeat itself is
       real. A request whose ``reg_req`` the port still samples high at
       the first ``clk_reg`` edge after the release is performed again, and
       acknowledged if ``reg_req`` is still 1. The ``rst_core_n`` row of the
       interface now states this.
     - ``resets``: core reset while ``reg_ack`` is up after a
       ``COEF_LOW`` write and after a ``DWELL`` read, with ``reg_req``
       dropped inside the reset, held 1, 2, 4 or 6 ``clk_reg`` edges past
       the release, or held until the repeat's ``reg_ack`` (12 cases). The
       repeated write must read back, the repeated read must return the
       reset value, a write dropped inside the reset must read 0, and the
       next read must return its own data, acknowledged no earlier than
       ``clk_reg`` edge 5.
   * - C8
     - ``rst_reg_n`` asserted between the rise of the synchronized request
       and the take. The core still takes and performs the access, against
       "a request that the register bank had not yet taken is dropped". The
       same holds for a write or ``HIST_LOW`` read whose hold-off ends just
       after the assertion.
     - medium
     - None in the RTL. Only the first request synchronizer flop is
       cleared, so the core can take the access up to the third
       ``clk_core`` edge after the assertion, and it uses the capture
       registers, which hold the request's own address and data. The
       ``rst_reg_n`` row now gives the outcome in port terms. A request
       whose ``reg_ack`` had not been seen may or may not be performed,
       and one that is performed uses its own address and data.
     - ``resets``: port reset at one random point in every ``clk_reg``
       cycle of a ``COEF_LOW`` write and read, which reaches this window
       only by chance, and ``COEF_LOW`` must read the old or the new
       value. ``resets`` also cuts a ``FIT_REF`` write that a dwell end
       holds off. With the reset 1, 4 or 8 ``clk_reg`` edges after the
       launch, while ``STATE`` shows the dwell end in flight, the write
       must be dropped. With the reset 8 ``clk_core`` cycles before to 2
       after the strobe that the last dwell's latency predicts,
       ``FIT_REF`` must read the old or the new value, and a write
       acknowledged before the reset must have taken effect. In the
       ``resets`` run the write was dropped up to 2 cycles before that
       strobe and performed, without ``reg_ack``, from the strobe on, so
       these placements straddle the end of the hold-off. The transfers
       after the release are checked as for C11.
   * - C9
     - A requester that is not reset keeps ``reg_req`` at 1 through
       ``rst_reg_n``. The text did not say whether the request is
       performed after the release. With edge detection the port would
       hang, with level detection a request already taken is performed
       twice.
     - medium
     - None in the RTL. The port samples ``reg_req`` by level, so the
       request is taken after the release and acknowledged, and it is
       performed a second time if the core had performed it before the
       reset. The ``rst_reg_n`` row now says so.
     - ``resets``: port reset at each of the first ten ``clk_reg`` edges
       of a ``COEF_LOW`` write and at five of a read, with ``reg_req``
       held through the reset until ``reg_ack`` (15 cases). ``reg_ack``
       must come after the release, no earlier than edge 5 from it, the
       read must return the register's value and the write must read back
       with its own data. A second performance of the write is not
       observable on ``COEF_LOW``.
   * - C10
     - ``rst_core_n`` asserted while the core's acknowledge is in the
       second flop of its ``clk_reg`` synchronizer. ``reg_ack`` still rises
       during the reset, against "the port gives no acknowledge", and
       ``reg_rdata`` is loaded then.
     - low
     - None in the RTL. The acknowledge is true, because the access was
       performed before the reset, and the core's read data register has
       no reset and loads only when a read completes, so it still holds
       the read's data. ``reg_ack`` can rise at the first or second
       ``clk_reg`` edge after the assertion and is 0 from the third. The
       ``rst_core_n`` row now says so.
     - ``resets``: core reset in every ``clk_reg`` cycle of a read and a
       write, which includes the cycles in which the acknowledge is in the
       second and third flop. The bench fails on ``reg_ack`` high from the
       third edge of a core reset, and a read acknowledged before the
       release must return the value written before it.
   * - C11
     - ``rst_reg_n`` asserted just after the bank takes a ``COEF`` write
       that waits for ``u_coef``. If the core raised its acknowledge when
       the write completes, after a wait of more than about 430 ns the
       pulse could be taken as the acknowledge of the first request after
       the reset. The text gave no bound on the store wait.
     - low
     - None in the RTL. The core raises no acknowledge for an access whose
       request has fallen since the take, so such an access completes
       silently. One raised at the very edge at which the request falls is
       lost in the port's reset, and after an early withdrawal the port
       waits for it to be seen low before the next request. No bound on the
       store wait is needed. The ``rst_reg_n`` row now says so.
     - ``resets``: port reset every second ``clk_core`` cycle from 8 to
       64 cycles after the launch of a ``COEF[k]`` write (29 cases), the
       requester dropping ``reg_req`` at the first edge at which it sees
       the reset or ``reg_ack``. A read of ``ID`` raised in the cycle of
       the release must return ``ID`` and not the ``COEF_LOW`` value left
       in the read data register, acknowledged no earlier than
       ``clk_reg`` edge 5, and a write, its read back and a read of
       ``COEF[k]`` (0) follow. No case withdraws a request early without
       a reset.
   * - C12
     - The transfer length, "about eight ``clk_reg`` cycles", was not
       derived and named no start or end.
     - low
     - Counted from the RTL and from the edge that launches ``reg_req``,
       ``reg_ack`` rises at edge 5 or 6 (7 when a synchronizer flop
       resolves late), falls at the edge at which the port samples
       ``reg_req`` low, and the port sets its request flop for the next
       request four edges after that, so back-to-back transfers start every
       10 or 11 cycles. The specification sets no bound on register access time, so
       the figures are not a requirement. The interface gives them in a
       table.
     - ``resets``: after each case of C7 to C11, a read on an idle port
       must raise ``reg_ack`` at ``clk_reg`` edge 5 to 7 from its launch.
       The back-to-back start every 10 or 11 cycles is not checked.
       ``resets`` also prints its own measure of a whole transfer (8
       ``clk_reg`` cycles, with a requester that answers 2 ns after each
       edge) and uses it to place the reset points.
   * - C13
     - ``HIST_LOW`` read path. The selects name ``HIST_HIGH`` but not
       the store output, so the text did not say where the store word
       enters the read data register, nor how many edges the read adds.
     - low
     - None in the RTL. A ``HIST_LOW`` read bypasses the selects. Three
       ``clk_core`` edges after the alarm unit starts the store read, bits
       [31:0] of the word go into the read data register and bits [63:32]
       into ``HIST_HIGH``, with the acknowledge. The store read starts one
       or two edges after the take, and up to three edges later while an
       alarm update is in flight. The specification and the interface now
       say so.
     - ``histogram``: 194 ``HIST_LOW`` and 194 ``HIST_HIGH`` reads checked
       against the model, some racing alarm updates. No case checks the
       edge count.
   * - D1
     - A coefficient write can start in the first cycle of its request while
       the window's clock is open for a sample. A memory gate requested by
       the write opens one cycle later, so the coefficient store misses the
       write that the window acknowledges.
     - high
     - The coefficient store stays on the window's unit gate, whose request
       is unchanged. The delay lines and the datapath have gates of their
       own, and RTL assertions check that each is open at every edge that
       can change its registers.
     - Not covered by a case, since every case loads the coefficients before
       the samples start. The assertions run in every case.
   * - G1
     - Order of the integrator limit and the proportional sum, and the code
       that ``STATUS.RANGE`` tests. Gain range 0 to 800 with the loop
       pinned (``Ig`` 3,276,800, code 800), ``KP_G`` 16, ``KI_G`` 8,
       ``eg`` +40, then ``GAIN_MAX`` written 700. At the next update the
       Loop section gives ``Ig`` 2,867,200 and ``rg`` = rne(2,867,840, 12)
       = 700, so ``RANGE`` stays 0. The ``STATUS`` row said only "a code
       before its range limit", which also reads as rne(3,277,760, 12) =
       800 from the integrator before its limit, and sets ``RANGE``.
     - medium
     - The Loop section now says that the lines of an update run in order,
       so ``rg`` and ``rt`` are formed from the integrators after their
       limit, and the ``STATUS`` row names ``rg``, ``rt`` and the held code.
     - ``range_narrow`` runs the loop-on narrowing, but its description
       names only the codes, so ``STATUS.RANGE`` after that strobe is not
       known to be checked. ``range_irq`` covers an rne result above 1023
       with the range at reset.
   * - G2
     - The defined ``RANGE`` condition misses a loop held at a limit by
       its integrator. Gain range 0 to 700, ``KP_G`` 0, ``KI_G`` 8, ``Ig``
       at 2,867,200 and ``eg`` +40 at every dwell: ``rg`` is 700 at every
       update and ``RANGE`` is never set, however long the amplifier stays
       short of gain. With ``KP_G`` 16 it is set only when ``eg`` is 129 or
       more. The narrowing of G1 sets ``RANGE`` with the loop off (held
       code 800) and not with the loop on.
     - medium
     - Not adopted: release 2.1 keeps the condition as the change defines
       it (the code before its limit), so ``RANGE`` reports codes that the
       limit cut, not integrators that it holds. Firmware that must see a
       loop held at a limit compares ``CODES`` with the range. A flag on
       the integrators would need a register change of its own.
     - No case, since the behaviour is as defined. ``range_pinned`` runs a
       loop held at ``GAIN_MAX`` with ``KP_G`` above 0.
   * - G3
     - The Loop section said that each code and its integrator stay within
       the range, against the rule that a range write never changes them.
       With ``CTRL.EN`` 0 and ``eq_gain`` 800 left from a run, a write of
       ``GAIN_MAX`` 700 leaves ``eq_gain`` and ``CODES`` at 800 until
       ``CTRL.EN`` rises, and with the tuner stopped no strobe comes. After
       a ``rst_core_n`` under a write of a gain range of 600 to 700, the
       write performed after the release sets the range while ``eq_gain``
       is 512. A check
       written from "stay within" fails on both.
     - medium
     - The codes and integrators are now said to be limited at every strobe
       and at the rise of ``CTRL.EN``. The Loop section adds that they can
       lie outside a newly written range until then, and that the reset
       codes are not limited before ``CTRL.EN`` rises.
     - ``range_narrow`` (codes unmoved by the writes) and
       ``range_core_reset`` (bring-up after the release). No case narrows
       the range with ``CTRL.EN`` at 0.
   * - G4
     - Release 2.0 firmware on release 2.1. Release 2.0 ignored writes to
       0x017, 0x018 and ``IRQ_EN[7]``, and nothing asked for reserved bits
       to be written 0. Firmware that writes 0 over its register block sets
       a gain and tilt range of 0 to 0, and the next rise of ``CTRL.EN``
       loads codes of 0. Firmware that writes 0xFF to ``IRQ_EN`` gets
       ``irq`` when, with the range at reset, ``KP_G`` 255, ``KI_G`` 0,
       ``Ig`` 1000 codes and ``eg`` +2000 give ``rg`` 1125, where release
       2.0 gave code 1023 and no ``irq``.
     - medium
     - The register map now asks for reserved bits to be written 0 and says
       that release 2.0 firmware gets release 2.0's codes, strobes and
       ``irq`` only if it writes 0 to ``IRQ_EN[7]`` and never writes 0x017
       or 0x018, and that ``STATUS[7]`` can still read 1.
     - ``range_resets`` checks the reset values that the claim rests on,
       and the release 2.0 cases run on the release 2.1 bench with the range
       at reset. None yet for writes of 0x017, 0x018 or ``IRQ_EN[7]`` by
       release 2.0 firmware.
   * - G5
     - "``GAIN_RANGE`` reads 0x03FF0000 after reset in release 2.1" tells
       the releases apart only after ``rst_core_n``. After ``rst_reg_n``
       alone, or any time after a write, it reads the written value, and a
       gain range of 0 to 0 reads 0 as in release 2.0.
     - low
     - The register map now names ``rst_core_n`` and says that the register
       reads back what was last written.
     - ``range_resets`` (0x03FF0000 after reset). None yet for a read after
       ``rst_reg_n`` alone.
   * - G6
     - A reset in the hold-off of a range write. The row said that the
       write takes effect after the dwell end and that its strobe keeps the
       old range. Under ``rst_core_n`` the dwell end has no strobe, the
       range returns to 0 to 1023 and the write is performed after the
       release. Under ``rst_reg_n`` while ``STATE`` shows the dwell end in
       flight, the write is dropped (C8), so the new range never applies.
     - low
     - The range hold-off row now gives the outcome for ``rst_core_n`` and
       refers to the Resets section for ``rst_reg_n``.
     - ``range_core_reset`` and ``range_port_reset``
