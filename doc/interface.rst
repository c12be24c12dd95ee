Amble-DLM interface
===================

This document gives what is seen at the ports and registers of ``amble_dlm``:
the ports and their timing, the register port protocol, the register map,
the resets, the firmware bring-up order, and the outcome wherever two
requests can meet on one address or resource. The data path behind it is in
:doc:`spec`.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 14 10 46

   * - port
     - dir
     - clock
     - edge
     - function
   * - ``clk_core``
     - in
     -
     - south
     - core clock, 137.5 MHz
   * - ``rst_core_n``
     - in
     -
     - south
     - core reset, active low, asynchronous assertion
   * - ``clk_reg``
     - in
     -
     - north
     - register clock, 20 MHz, asynchronous to ``clk_core``
   * - ``rst_reg_n``
     - in
     -
     - north
     - register-port reset, active low, asynchronous assertion
   * - ``smp_i[13:0]``, ``smp_q[13:0]``
     - in
     - ``clk_core``
     - west
     - sample, two's complement
   * - ``smp_valid``
     - in
     - ``clk_core``
     - west
     - sample valid, at most once every 6 cycles
   * - ``smp_start``
     - in
     - ``clk_core``
     - west
     - first sample of a segment, read with ``smp_valid``
   * - ``eq_gain[9:0]``
     - out
     - ``clk_core``
     - east
     - gain code
   * - ``eq_tilt[7:0]``
     - out
     - ``clk_core``
     - east
     - tilt code
   * - ``eq_strobe``
     - out
     - ``clk_core``
     - east
     - one-cycle pulse at every dwell end, codes valid with it
   * - ``reg_req``, ``reg_we``
     - in
     - ``clk_reg``
     - north
     - request and write enable
   * - ``reg_addr[11:0]``
     - in
     - ``clk_reg``
     - north
     - word address
   * - ``reg_wdata[31:0]``
     - in
     - ``clk_reg``
     - north
     - write data
   * - ``reg_ack``
     - out
     - ``clk_reg``
     - north
     - acknowledge
   * - ``reg_rdata[31:0]``
     - out
     - ``clk_reg``
     - north
     - read data, valid while ``reg_ack`` is 1 after a read
   * - ``irq``
     - out
     - ``clk_core``
     - north
     - interrupt, level, active high
   * - ``test_mode``
     - in
     -
     - south
     - 1 in every test mode
   * - ``scan_en``
     - in
     - ``clk_core``
     - south
     - scan shift enable
   * - ``scan_in[7:0]``
     - in
     - ``clk_core``
     - south
     - scan chain inputs
   * - ``scan_out[7:0]``
     - out
     - ``clk_core``
     - south
     - scan chain outputs

Every output comes straight from a flop.

Port timing
~~~~~~~~~~~

Budgets count from the mean clock arrival at the block's registers. Each
input is driven by a ``sg13g2_buf_4`` through up to 200 um of route
(41 fF), and each output sees that route and one input at the neighbouring
block (45 fF). :doc:`integration` derives these loads.

.. list-table::
   :header-rows: 1
   :widths: 30 15 55

   * - ports
     - mode
     - budget
   * - ``smp_*``
     - ``func``
     - input delay 2.9 ns
   * - ``eq_*``, ``irq``
     - ``func``
     - output delay 3.6 ns
   * - ``reg_*``
     - ``func``
     - input and output delay 45% of the 50 ns ``clk_reg`` period (22.5 ns)
   * - ``scan_in``, ``scan_en``, ``scan_out``
     - ``shift``
     - 40% of the 40 ns shift period

Register port protocol
----------------------

The register port is a four-phase request and acknowledge in ``clk_reg``:

1. The requester sets ``reg_addr``, ``reg_we`` and, for a write,
   ``reg_wdata``, and raises ``reg_req``. All four stay stable while
   ``reg_req`` is 1.
2. The block performs the access in ``clk_core`` and raises ``reg_ack``. For
   a read, ``reg_rdata`` holds the data while ``reg_ack`` is 1.
3. The requester drops ``reg_req``.
4. The block drops ``reg_ack``. The next request may start once ``reg_ack``
   is 0.

``reg_req`` itself never crosses into ``clk_core``. At a ``clk_reg`` edge at
which ``reg_req`` is 1 and the port is free, the port sets its request flop
and loads ``reg_addr``, ``reg_we`` and ``reg_wdata`` into holding registers.
The request flop crosses into ``clk_core`` through a three-flop synchronizer.
One ``clk_core`` cycle after the synchronized request rises, the core copies
the holding registers into its own capture registers, once per request, and
sets its own request flop. The address decode, the register writes and the
read multiplexer work only on this copy. The core's acknowledge and its
request flop, which serves as the echo, cross back into ``clk_reg`` through
three-flop synchronizers. Read data is loaded into a ``clk_core`` register
when a read completes, together with the acknowledge, and changes only when a
later read completes. ``reg_rdata`` is loaded from it at the edge that raises
``reg_ack``. For a read whose ``reg_req`` falls before its ``reg_ack``,
``reg_rdata`` may instead be loaded, without ``reg_ack``, at the edge at which
the port first samples ``reg_req`` low. None of these data registers has a
reset.

The port is free when its request flop is 0 and the synchronized echo and
acknowledge of the previous request are both 0, and after a core reset also
a ready flag must have returned (see `Resets`_). The holding registers are
therefore never reloaded before the core has captured them and dropped its
request. The port samples ``reg_req`` by level, not by edge. ``reg_ack`` and
the request flop fall at the first ``clk_reg`` edge at which the port samples
``reg_req`` low. A requester that raises the next request at once is held,
with ``reg_ack`` at 0, until the core's side has gone idle. A request whose
``reg_req`` falls before its ``reg_ack`` keeps the request flop up until the
core has echoed it, so it is still performed unless a hold-off keeps it
waiting until the fall reaches the core, and it gets no ``reg_ack``.

A register read has two stages. The edge that takes the read decodes the
captured address into one select per register, and the next edge takes the
selected register's value whole into the read data register and raises the
acknowledge. A ``HIST_LOW`` read does not use the selects. The alarm unit
reads the word from ``u_hist`` one edge after the take, or two when its clock
opens for the read, and three edges after the store read starts the word's
bits [31:0] are taken into the read data register and bits [63:32] into
``HIST_HIGH``, with the acknowledge. The store read waits up to three more
edges while an alarm update of the store is in flight.

The table counts ``clk_core`` edges from the edge at which the synchronized
request rises, for an access that nothing holds off. The register bank takes
the access one edge after the capture when its clock gates are already open,
and two edges after it when they open for the access.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - step
     - ``clk_core`` edge
   * - address, ``reg_we`` and write data captured
     - 1
   * - register bank takes the access, read selects decoded
     - 2 or 3
   * - register read: read data and acknowledge
     - 3 or 4
   * - register write: write and acknowledge
     - 3 or 4
   * - ``HIST_LOW`` read: store read starts
     - 3 to 5
   * - ``HIST_LOW`` read: read data, ``HIST_HIGH`` and acknowledge
     - 6 to 8

In ``clk_reg``, a transfer that nothing holds off runs as below, counted from
the edge that launches ``reg_req``. The requester is taken to sample
``reg_ack`` at its ``clk_reg`` edges and to launch its answer at the same
edge. The
spread comes from the phase of the two clocks and from whether the core's
gates are already open. A synchronizer flop that resolves late adds one edge
to the rows after it, so ``reg_ack`` can rise as late as edge 7.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - step
     - ``clk_reg`` edge
   * - request flop set, holding registers loaded
     - 1
   * - ``reg_ack`` rises, ``reg_rdata`` loaded
     - 5 or 6
   * - requester samples ``reg_ack`` and launches the fall of ``reg_req``
     - 6 or 7
   * - port samples ``reg_req`` low, ``reg_ack`` falls
     - 7 or 8
   * - request flop set for the next request, at the earliest
     - 11 or 12

Back-to-back transfers thus start every 10 or 11 ``clk_reg`` cycles. These
figures follow from the structure. The specification sets no bound on
register access time, so they are not a requirement, and a requester waits
for ``reg_ack`` rather than counting cycles. ``COEF`` writes and ``HIST_LOW``
reads also wait for their store, and some writes wait for a dwell end (see
`Requests that meet`_).

Resets
------

Each reset is asserted asynchronously and released through a two-flop
``reset_sync`` in its own clock. Each domain's handshake synchronizers are
also cleared by the other domain's reset, which is released through a
``reset_sync`` in the receiving clock. Only the first flop of such a
synchronizer is cleared by the other domain's reset, and two flops that the
other reset does not clear follow it, so logic that stays out of reset never
samples a flop that is being cleared.

Minimum reset length: each reset must be held low for at least 400 ns (8
``clk_reg`` cycles, 55 ``clk_core`` cycles). This covers the two-flop release
of both domains and the three-flop handshake chains that each reset clears.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - reset
     - effect
   * - ``rst_core_n`` alone
     - Every ``clk_core`` register returns to its reset value: registers,
       levels, fit, codes (512 and 128), loop state, counters, sample and
       segment state, in-flight frames and dwell ends. The SRAM contents are
       kept but have no meaning for the data path until rewritten, except
       ``u_coef``, which keeps its coefficients. The capture registers and
       the core's read data register have no reset and keep their values.
       An acknowledge that had passed the first flop of its ``clk_reg``
       synchronizer before the assertion still raises ``reg_ack`` at the
       first or second ``clk_reg`` edge after it, for one or two cycles.
       That acknowledge is true, because the access was performed before
       the reset, and ``reg_rdata`` holds its data. From the third edge
       after the assertion ``reg_ack`` is 0 until a request is acknowledged
       after the release. A request raised while the core is in reset is
       held without ``reg_ack``. The port also takes no new request from
       the third edge after the assertion until a ready flag, which the
       core reset clears like the echo and acknowledge synchronizers, has
       returned after the release, so it never takes the cleared echo for
       an idle core.

       A request that is still up after the release rises again in the
       core, is captured anew from the holding registers and is performed.
       This includes a request that was acknowledged before the reset and
       whose ``reg_req`` is still 1. Such a request is performed again if
       the port samples ``reg_req`` high at the first ``clk_reg`` edge
       after ``rst_core_n`` is released, and it is not if the port sampled
       ``reg_req`` low at an edge before the release. If that first edge is
       the first low sample, it may or may not be. A write held up in this
       way takes effect again after the reset, and a read returns the value
       after the reset. The access raises ``reg_ack`` only if ``reg_req``
       is still 1 when its acknowledge arrives. The next request waits in
       the port until the access has finished, so every ``reg_ack``
       belongs to the request that is up. A write that was acknowledged,
       and whose ``reg_req`` the port sampled low before the release, has
       taken effect and was then reset.
       A write whose acknowledge had not yet been seen may or may not have
       taken effect before the reset cleared it, which is the same
       outcome.
   * - ``rst_reg_n`` alone
     - ``reg_ack`` is 0 and no request is taken while the register-port
       logic is in reset. The core keeps running. A request whose
       ``reg_ack`` had not been seen when ``rst_reg_n`` is asserted may or
       may not be performed. Only the first flop of the request
       synchronizer is cleared, so the core can still take the access up
       to the third ``clk_core`` edge after the assertion, which includes a
       write or ``HIST_LOW`` read whose hold-off ends in that time. A
       request that is performed uses its own address and data. An access
       that the core has taken completes, unless a dwell end or a histogram
       clear still holds it off when the request falls, in which case it is
       dropped. The core raises no acknowledge
       for an access whose request has fallen before it completes, and one
       raised at the very edge at which the request falls is lost in the
       port's reset, so nothing of the old access reaches the port after
       the release. The core's handshake is cleared so that the first
       request after the reset starts clean.

       A requester that is not reset with the port may keep ``reg_req`` at
       1 across the reset. Because the port samples ``reg_req`` by level,
       that request is taken after the release and acknowledged. It is
       performed a second time if the core had already performed it before
       the reset.
   * - both
     - the union of the two
   * - ``test_mode`` = 1
     - the reset synchronizers are bypassed, and each reset port drives its
       flops directly

A request may be raised in the first ``clk_reg`` cycle after either reset is
released. The port holds it, with ``reg_ack`` at 0, until its own logic and
the core are out of reset and the core's side of the handshake is idle.

Register map
------------

Addresses are word addresses. Unlisted addresses read 0 and ignore writes;
every access is acknowledged. Reserved bits read 0 and are written as 0. Writes
to RO and RC registers are ignored. "W1C" bits are cleared by writing 1.

``GAIN_RANGE``, ``TILT_RANGE``, ``STATUS.RANGE`` and ``IRQ_EN[7]`` come with
release 2.1. Release 2.0 reads 0 at 0x017 and 0x018 and in ``STATUS[7]`` and
``IRQ_EN[7]``, and ignores writes to them. Firmware written for release 2.0
gets the same codes, strobes and ``irq`` from release 2.1 only if it writes 0
to ``IRQ_EN[7]`` and never writes 0x017 or 0x018, because the range then
stays at its reset values. ``STATUS[7]`` can still read 1. Firmware can tell
the releases apart by ``GAIN_RANGE`` after ``rst_core_n``, when it reads
0x03FF0000 in release 2.1. Later it reads what was last written, which is 0
for a gain range of 0 to 0.

.. list-table::
   :header-rows: 1
   :widths: 12 16 10 62

   * - address
     - name
     - access
     - fields (reset value)
   * - 0x000
     - ``ID``
     - RO
     - 0x414D0001
   * - 0x001
     - ``CTRL``
     - RW
     - [0] ``EN`` monitor enable (0); [1] ``LOOP`` loop enable (0); [2]
       ``HIST`` histogram enable (0); [3] ``HIST_CLEAR``, write 1 to clear
       the whole histogram store, reads 1 from the write until the clear has
       run; a second write of 1 during a clear is ignored (0)
   * - 0x002
     - ``DWELL``
     - RW
     - [7:0] frames per dwell, 0 and 1 act as 2 (4)
   * - 0x003
     - ``SEG_COUNT``
     - RW
     - [3:0] number of segments minus 1 (15)
   * - 0x004
     - ``STATUS``
     - W1C
     - [0] ``DWELL`` a dwell ended; [1] ``ALARM`` a window alarm was set;
       [2] ``TABLE`` a window was rejected; [3] ``FIT`` a fit was invalid;
       [4] ``SPACING`` a sample was dropped for spacing; [5] ``ABANDON`` a
       dwell was abandoned; [6] ``DROP`` a frame was dropped; [7] ``RANGE``
       at a strobe, a gain or tilt code before its range limit lay outside
       its range, the code being ``rg`` or ``rt`` of an update, formed from
       the integrator after its limit (:doc:`spec`, Loop), or else the held
       code (all 0)
   * - 0x005
     - ``IRQ_EN``
     - RW
     - [7:0] ``irq`` is 1 while any ``STATUS`` bit with its enable bit is 1 (0)
   * - 0x006
     - ``ALARM0``
     - W1C
     - [31:0] alarm of windows 0 to 31 (0)
   * - 0x007
     - ``ALARM1``
     - W1C
     - [31:0] alarm of windows 32 to 63 (0)
   * - 0x008
     - ``LEVEL_TARGET``
     - RW
     - [19:0] signed Q9.10 level target (0)
   * - 0x009
     - ``SLOPE_TARGET``
     - RW
     - [23:0] signed slope target, 2**-26 log2 per bin (0)
   * - 0x00A
     - ``FIT_REF``
     - RW
     - [13:0] signed reference frequency in bins (0)
   * - 0x00B
     - ``LOOP_GAINS``
     - RW
     - [7:0] ``KP_G``, [15:8] ``KI_G``, [23:16] ``KP_T``, [31:24] ``KI_T``,
       unsigned (0)
   * - 0x00C
     - ``CODE_INIT``
     - RW
     - [9:0] ``GAIN_INIT`` (512), [23:16] ``TILT_INIT`` (128)
   * - 0x00D
     - ``CODES``
     - RO
     - [9:0] ``eq_gain``, [23:16] ``eq_tilt``
   * - 0x00E
     - ``FIT_LEVEL``
     - RO
     - [19:0] latest valid fit level, sign-extended to 32 bits (0)
   * - 0x00F
     - ``FIT_SLOPE``
     - RO
     - [23:0] latest valid fit slope, sign-extended to 32 bits (0)
   * - 0x010
     - ``ALARM_CFG``
     - RW
     - [15:0] ``ALARM_LIMIT`` (0xFFFF), [19:16] ``HIST_SHIFT`` (6)
   * - 0x011
     - ``COEF_LOW``
     - RW
     - [31:0] low half of the next coefficient word (0)
   * - 0x012
     - ``STATE``
     - RO
     - [0] ``FIT_VALID``; [1] dwell end in flight; [2] segment valid; [7:4]
       current segment, undefined while [2] is 0; [2] and [7:4] kept while
       ``CTRL.EN`` is 0
   * - 0x013
     - ``SAMPLE_COUNT``
     - RO
     - accepted samples, wrapping (0)
   * - 0x014
     - ``FRAME_COUNT``
     - RO
     - frames whose power pass has completed, wrapping (0)
   * - 0x015
     - ``DWELL_COUNT``
     - RO
     - complete dwells, wrapping (0)
   * - 0x016
     - ``ABANDON_COUNT``
     - RO
     - abandoned dwells, wrapping (0)
   * - 0x017
     - ``GAIN_RANGE``
     - RW
     - [9:0] ``GAIN_MIN`` (0), [25:16] ``GAIN_MAX`` (1023)
   * - 0x018
     - ``TILT_RANGE``
     - RW
     - [7:0] ``TILT_MIN`` (0), [23:16] ``TILT_MAX`` (255)
   * - 0x040 + w
     - ``WINDOW[w]``
     - RW
     - [7:0] ``STOP``, [15:8] ``START``, [19:16] ``SEGMENT``, [24]
       ``PILOT``, [31] ``ENABLE`` (0)
   * - 0x080 + w
     - ``LEVEL[w]``
     - RO
     - [15:0] Q6.10 level, undefined while invalid, [30] fresh, [31] valid
       (0)
   * - 0x100 + k
     - ``COEF[k]``
     - WO
     - writes ``{data, COEF_LOW}`` to coefficient word ``k``; reads 0.
       ``COEF_LOW`` keeps its value, so one ``COEF_LOW`` write serves several
       words
   * - 0x400 + 2j
     - ``HIST_LOW[j]``
     - RC
     - reads and clears histogram word ``j`` (0 to 255) in one operation,
       returns its bits [31:0] and keeps bits [63:32] for ``HIST_HIGH``
   * - 0x401 + 2j
     - ``HIST_HIGH``
     - RO
     - bits [63:32] of the word that the last ``HIST_LOW`` read cleared (0)

Firmware bring-up
-----------------

1. Release both resets. ``CTRL.EN`` is 0.
2. Write the 256 coefficient words (``COEF_LOW``, then ``COEF[k]``).
3. Write ``HIST_CLEAR`` and wait until it reads 0.
4. Write ``SEG_COUNT``, ``DWELL``, the window table, ``FIT_REF``, the
   targets, the loop gains, ``GAIN_RANGE`` and ``TILT_RANGE``,
   ``CODE_INIT``, ``ALARM_CFG`` and ``IRQ_EN``.
5. Set ``CTRL.EN`` (with ``LOOP`` and ``HIST`` as wanted). The monitor now
   waits for the tuner's first ``smp_start``, which begins segment 0.

Every enabled pilot window must lie in a segment from 0 to ``SEG_COUNT``,
because the fit waits until every enabled pilot has been measured again.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - requests
     - outcome
   * - coefficient write against window reads
     - The write waits for a cycle in which the window does not read
       ``u_coef``. A sample uses either the whole old or the whole new word.
       Which sample first sees the new word is free; frames in flight may mix
       old and new words across ``k``.
   * - histogram read-and-clear against alarm updates
     - One operation on ``u_hist``. It is held off while an alarm update of
       the same word is in flight and runs before the next update of that
       word starts. Every increment is counted exactly once, either in the
       returned value or in the word after the clear.
   * - ``HIST_CLEAR`` against alarm updates
     - Updates wait until the clear has finished, and are then applied.
   * - ``HIST_LOW`` read during ``HIST_CLEAR``
     - The read is held, without acknowledge, until the clear has run, and
       then reads and clears the word as it stands.
   * - window-table, target, gain, ``FIT_REF`` and ``ALARM_CFG`` writes
       against a dwell end
     - The write is held off, without acknowledge, while a dwell end is in
       flight, and takes effect after it. A dwell end never uses a half-old
       table.
   * - ``GAIN_RANGE`` or ``TILT_RANGE`` write against a dwell end
     - The write is held off, without acknowledge, while the dwell end is in
       flight, and takes effect after it. The strobe of that dwell end
       limits the codes to the old range, and the next strobe to the new
       one. A ``rst_core_n`` in the hold-off ends the dwell end without a
       strobe, and the write is performed after the release if ``reg_req``
       is still 1. Under ``rst_reg_n`` the write has the outcome of any
       held-off write (see `Resets`_).
   * - ``GAIN_RANGE`` or ``TILT_RANGE`` write against the codes
     - The write alone never changes ``eq_gain``, ``eq_tilt``, ``CODES`` or
       the integrators. The next strobe limits them to the new range, with
       an update or without one.
   * - a minimum above its maximum
     - Accepted as written. The limit ``min(max(v, MIN), MAX)`` then gives
       the maximum, for the code and, in its own scale, for the integrator,
       at every strobe and at the rise of ``CTRL.EN``. Every strobe sets
       ``STATUS.RANGE``.
   * - ``WINDOW[w]`` write against the window's level
     - The write makes the level invalid and clears its fresh flag.
   * - ``STATUS``, ``ALARM0`` and ``ALARM1`` clear against a new event
     - A bit set by an event in the same cycle as its clear stays set.
   * - ``CTRL.EN`` from 0 to 1
     - Levels become invalid, fresh flags and ``STATE.FIT_VALID`` are
       cleared, the loop integrators and codes are loaded at once from
       ``CODE_INIT`` limited to the range as it stands
       (``clamp(GAIN_INIT, GAIN_MIN, GAIN_MAX)`` and
       ``clamp(TILT_INIT, TILT_MIN, TILT_MAX)``), and the segment state
       becomes "no segment". ``STATUS.RANGE`` is not set by this load. A
       rise while a dwell end is in flight does not stop that dwell end.
       Which of its levels, fit and codes then stand is free.
   * - accumulator store
     - Used only by the power pass, one frame at a time; firmware has no
       access.
