Chubut-FHBB interface
=====================

This document gives what is seen at the ports and registers of
``chubut_fhbb``, fully enough to verify the block from them. The function
behind them is given in the specification.

Ports
-----

Every input is driven by an ``sg13g2_buf_4`` and every output drives 20 fF.
Budgets count from the mean clock arrival at the registers.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Budget
     - Function
   * - ``core_clk``
     - in
     - 1
     -
     - west, southwest corner
     -
     - core clock, 144 MHz
   * - ``core_rst_n``
     - in
     - 1
     - async
     - west
     -
     - core reset, active low, at least 100 ns
   * - ``adc_valid``
     - in
     - 1
     - core_clk
     - west
     - 2.8 ns in
     - sample valid, one cycle per sample
   * - ``adc_i``, ``adc_q``
     - in
     - 10 each
     - core_clk
     - west
     - 2.8 ns in
     - sample, two's complement
   * - ``hop_channel``
     - out
     - 6
     - core_clk
     - west
     - 3.1 ns out
     - channel of the current hop
   * - ``hop_strobe``
     - out
     - 1
     - core_clk
     - west
     - 3.1 ns out
     - one cycle at each hop command
   * - ``m_axis_tdata``
     - out
     - 8
     - core_clk
     - east
     - 3.5 ns out
     - payload byte
   * - ``m_axis_tvalid``, ``m_axis_tlast``
     - out
     - 1 each
     - core_clk
     - east
     - 3.5 ns out
     - AXI4-Stream valid and last
   * - ``m_axis_tready``
     - in
     - 1
     - core_clk
     - east
     - 3.5 ns in
     - AXI4-Stream ready
   * - ``cfg_clk``
     - in
     - 1
     -
     - north
     -
     - register port clock, 40 MHz
   * - ``cfg_rst_n``
     - in
     - 1
     - async
     - north
     -
     - register port reset, active low, at least 100 ns
   * - ``reg_req``, ``reg_we``
     - in
     - 1 each
     - cfg_clk
     - north
     - 10 ns in
     - request, write (1) or read (0)
   * - ``reg_addr``
     - in
     - 8
     - cfg_clk
     - north
     - 10 ns in
     - register address
   * - ``reg_wdata``
     - in
     - 16
     - cfg_clk
     - north
     - 10 ns in
     - write data
   * - ``reg_ack``
     - out
     - 1
     - cfg_clk
     - north
     - 10 ns out
     - acknowledge
   * - ``reg_rdata``
     - out
     - 16
     - cfg_clk
     - north
     - 10 ns out
     - read data, valid while ``reg_ack`` is high after a read
   * - ``scan_en``, ``scan_mode``
     - in
     - 1 each
     -
     - south
     - 25% of the period
     - shift enable, test mode
   * - ``scan_in``
     - in
     - 9
     -
     - south
     - 25% of the period
     - chain inputs, bit 8 on cfg_clk
   * - ``scan_out``
     - out
     - 9
     -
     - south
     - 25% of the period
     - chain outputs, low in the RTL

In functional operation ``scan_en`` and ``scan_mode`` are held low.

Sample input
~~~~~~~~~~~~

A sample is taken at a rising edge of ``core_clk`` at which ``adc_valid`` is
high (its capture edge). It is accepted when no sample was accepted at the
three edges before, and is otherwise dropped and counted in ``DROPS``. No
sample is accepted while the core is in reset. The first sample is accepted at
the third rising edge after ``core_rst_n`` rises at the earliest. Samples at
earlier edges are ignored and not counted in ``DROPS``.

Hop command
~~~~~~~~~~~

For a boundary sample with capture edge e, ``hop_channel`` takes the new
channel and ``hop_strobe`` is high from edge e + 3 for one cycle. Both are low
in reset.

Register port timing
~~~~~~~~~~~~~~~~~~~~

All register port signals are sampled and driven at rising edges of
``cfg_clk``. The host holds ``reg_we``, ``reg_addr`` and ``reg_wdata`` stable
from the edge at which ``reg_req`` rises until ``reg_ack`` is seen high. An
access takes about 5 ``cfg_clk`` cycles plus 4 ``core_clk`` cycles from
``reg_req`` to ``reg_ack`` while the core runs. ``reg_ack`` falls at the first
``cfg_clk`` edge at which ``reg_req`` is sampled low, and a new request is accepted once the core's
acknowledge has fallen too.

``reg_ack`` never rises while ``core_rst_n`` is low or the core's reset
synchronizer has not yet released. A core reset that is asserted before the
edge at which ``reg_ack`` would rise cuts the access, which is issued again
after the reset, unless it comes within a flop's recovery time of that edge,
where either outcome can occur. ``reg_rdata`` therefore never holds data that
a core reset has partly cleared. A ``cfg_rst_n`` during an access leaves the
request that the core may still serve unchanged, so a write is performed
exactly as issued or not at all.

Registers
---------

Addresses are 8 bits and data 16 bits. Unused bits read 0 and ignore writes.
Writes to read-only registers and all accesses to unlisted addresses are
acknowledged and do nothing; such reads return 0. Reset values are taken at
every core reset. Settings (S) go to shadow registers and are committed at a
hop boundary as the specification's settings and commit section states; reads
return the shadow value, which may not yet be in effect.

.. list-table::
   :header-rows: 1

   * - Addr
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ``ID``
     - RO
     - 0xF4B8
     - block identifier
   * - 0x01
     - ``CTRL``
     - RW, S
     - 0x0001
     - [0] ``elg_enable``
   * - 0x02
     - ``CMD``
     - RW, S
     - 0x0000
     - [0] ``acquire``, [1] ``stop``, [2] ``load_seed``. Writing 1 makes the
       command pending; writing 0 leaves it as it is. A read returns the
       commands still pending. Each is cleared when it is committed.
   * - 0x03
     - ``HOP_LEN``
     - RW, S
     - 16
     - [8:0] hop length ``L`` in symbols; a write below 2 stores 2, above 256
       stores 256
   * - 0x04
     - ``DWELL``
     - RW, S
     - 8
     - [7:0] dwell length in hops; a write of 0 stores 1
   * - 0x05
     - ``ESHIFT``
     - RW, S
     - 9
     - [3:0] energy shift; a write above 10 stores 10
   * - 0x06
     - ``THRESH_LO``
     - RW
     - 0x0000
     - [15:0] staging low half of the threshold
   * - 0x07
     - ``THRESH_HI``
     - RW, S
     - 0x0008
     - [7:0] high half; the write moves {high, staging} into the shadow
       threshold. Reset threshold 0x080000. A read returns the shadow's high
       half.
   * - 0x08
     - ``BASE_LO``
     - RW
     - 0x0000
     - staging low half of the NCO base increment
   * - 0x09
     - ``BASE_HI``
     - RW, S
     - 0x0000
     - high half, moves {high, staging} into the shadow
   * - 0x0A
     - ``SPACING_LO``
     - RW
     - 0x0000
     - staging low half of the channel spacing increment
   * - 0x0B
     - ``SPACING_HI``
     - RW, S
     - 0x0400
     - high half, moves {high, staging} into the shadow; reset spacing
       0x04000000
   * - 0x0C
     - ``SEED_LO``
     - RW
     - 0x0001
     - staging low half of the LFSR seed
   * - 0x0D
     - ``SEED_HI``
     - RW, S
     - 0x0000
     - [14:0] high half, moves {high, staging} into the shadow; reset seed 1
   * - 0x0E
     - ``DEVIATION``
     - RW, S
     - 0x1000
     - [15:0] tone deviation increment
   * - 0x0F
     - ``ELG_THRESH``
     - RW, S
     - 0x0100
     - [15:0] loop filter threshold, in units of 256
   * - 0x10 + k
     - ``OFFSET_k``
     - RW, S
     - 0x0000
     - [15:0] carrier offset increment of lane k
   * - 0x18 + k
     - ``STAGGER_k``
     - RW, S
     - 64 k / ``NUM_LANES``
     - [5:0] window stagger of lane k in samples (floor)
   * - 0x20
     - ``STATUS``
     - RO
     - 0x0000
     - [2:0] state (0 ``IDLE``, 1 ``CLEAR``, 2 ``DWELL``, 3 ``EVAL``,
       4 ``TRACK``), [3] clear sweep running, [6:4] tracked lane, the last one
       outside ``TRACK`` (0 after reset),
       [7] ``saturated`` (from release 1.2, 0 in release 1.1),
       [15:8] ``hit`` bit per lane
   * - 0x21
     - ``SAMPLES_LO``
     - RO
     - 0
     - accepted samples [15:0]; the read also latches [31:16] for
       ``SAMPLES_HI``
   * - 0x22
     - ``SAMPLES_HI``
     - RO
     - 0
     - accepted samples [31:16] as latched by the last ``SAMPLES_LO`` read
   * - 0x23
     - ``DROPS``
     - RO
     - 0
     - dropped samples, wraps at 2^16
   * - 0x24
     - ``HOPS``
     - RO
     - 0
     - hop boundaries, wraps at 2^16
   * - 0x25
     - ``ACQUIRED``
     - RO
     - 0
     - decisions that entered ``TRACK``, wraps at 2^16
   * - 0x26
     - ``ACQ_FIRST``
     - RO
     - 0
     - [15] a lane had a result, [13:0] ``h_first`` of the last decision,
       0 after a decision with no result
   * - 0x27
     - ``ACQ_LAST``
     - RO
     - 0
     - [13:0] ``h_last`` of the last decision, 0 after a decision with no
       result
   * - 0x28
     - ``ACQ_MOVE``
     - RO
     - 0
     - [15] advance (1, whenever ``h_first`` is 0, d may be 0) or delay (0),
       [13:0] samples moved, at the last decision that entered ``TRACK``
   * - 0x29
     - ``PEAK_LO``
     - RO
     - 0
     - peak energy [15:0] of the last decision, the largest peak over every
       lane
   * - 0x2A
     - ``PEAK_HI``
     - RO
     - 0
     - [7:0] peak energy [23:16], [15:8] its dwell count
   * - 0x2B
     - ``PEAK_WHERE``
     - RO
     - 0
     - [10:8] lane, [7:0] slot of the peak
   * - 0x2C
     - ``ADVANCES``
     - RO
     - 0
     - early-late advances, wraps at 2^16
   * - 0x2D
     - ``DELAYS``
     - RO
     - 0
     - early-late delays, wraps at 2^16
   * - 0x2E
     - ``PACKETS``
     - RO
     - 0
     - packets written to the FIFO (their ``tlast`` entries), wraps at 2^16
   * - 0x2F
     - ``PKT_DROPPED``
     - RO
     - 0
     - packets dropped whole, wraps at 2^16
   * - 0x30
     - ``PKT_TRUNCATED``
     - RO
     - 0
     - packets cut short, wraps at 2^16
   * - 0x31
     - ``SYNCS``
     - RO
     - 0
     - Barker-13 matches, wraps at 2^16
   * - 0x32
     - ``FIFO_LEVEL``
     - RO
     - 0
     - [4:0] entries in the output FIFO

Registers of lanes at or above ``NUM_LANES`` read 0 and ignore writes.

Requests that meet
------------------

Where two requests can meet on one register, resource or reset, the table
gives the outcome, or says that the order is free. The last column names the
bench run that shows it.

A register access is performed at one ``core_clk`` edge, its landing edge. The
host cannot choose that edge. It lies after the rising edge of ``cfg_clk`` at
which ``reg_req`` is first seen high and before ``reg_ack`` rises. The commit
edge of a boundary is the first rising edge after the boundary sample's capture
edge.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
     - Run
   * - setting write whose landing edge is near the commit edge of a
       boundary, with other settings pending
     - A write landing at or before the commit edge holds every pending
       setting back to a later boundary. A write landing after it lets the
       boundary commit the settings pending before it, and waits itself. A
       write whose ``reg_ack`` rises before the commit edge has therefore held
       them back, and one whose ``reg_req`` is first seen after it has not. In
       between the order is free. The write itself is never committed at that
       boundary.
     - ``registers``
   * - two writes of one setting before a boundary
     - The last one is committed. Every pending value waits while the newest
       write is less than 16 samples old.
     - ``settings_midstream``
   * - setting write while a search or an energy update runs
     - No effect until the commit at a boundary. A search in progress uses the
       threshold committed before its start.
     - ``settings_midstream``
   * - low half written twice, then the high half
     - The last low half is used.
     - ``registers`` (``SEED``), ``settings_midstream`` (``THRESH``)
   * - high half written without a low half
     - The staging value is used: the last low half written, or its reset
       value.
     - ``registers`` (``SEED``)
   * - ``acquire`` and ``stop`` pending at one commit
     - ``stop`` wins and ``acquire`` is dropped.
     - ``registers``
   * - ``acquire`` committed while tracking or during a dwell
     - Tracking or the dwell ends, a clear sweep starts at that boundary and a
       new dwell starts at the next one.
     - ``clear_midstream``
   * - ``acquire`` committed while a search runs (at ``L`` = 2 the search of
       the first evaluation hop runs past its end)
     - The search is abandoned and its results are cleared. A clear sweep
       starts at that boundary, so no decision follows until a new dwell and
       evaluation.
     - ``clear_midstream``
   * - settings commit and an acquisition decision at one boundary
     - The commit comes first. The decision and its move use the committed
       ``HOP_LEN`` and ``STAGGER_k`` and the search results found before.
     - ``clear_midstream``
   * - ``HOP_LEN`` committed at a boundary inside an evaluation
     - E stays as the ``HOP_LEN`` of the first evaluation hop set it, so the
       decision always takes a finished search. Its move uses the committed
       ``HOP_LEN``.
     - ``clear_midstream`` (second case)
   * - ``stop`` or ``acquire`` committed at the boundary after a hop whose
       last window completes a byte or a Barker-13 match
     - The window still counts as tracked: the byte is written, or the match
       counted in ``SYNCS``, before the framer ends the packet.
     - ``settings_midstream`` (second case)
   * - ``HOP_LEN`` or ``CTRL.elg_enable`` committed while tracking
     - The last window of the hop before the commit is judged by the hop
       length and enable of that hop. The new values apply from the first
       window that ends after the boundary sample.
     - ``acquire_early``, ``backpressure_truncate`` (second cases)
   * - clear sweep and energy updates
     - The updates are discarded, and windows that started before the clear
       add nothing.
     - ``clear_midstream``
   * - refresh and energy update of one word, one or two cycles apart
     - The refresh sees the updated word (forwarding).
     - ``workload``
   * - mark and space updates of one word in consecutive cycles
     - The space update adds to the sum that includes the mark energy.
     - ``workload``
   * - energy compare of an update and a threshold commit in nearby cycles
     - The order is free for the ``hit`` bits. The search and the decision are
       exact in samples.
     - ``settings_midstream``
   * - clipped energy update and clear sweep in one cycle (release 1.2)
     - The clear wins and ``STATUS.saturated`` stays 0. The RTL asserts this
       in every run.
     - ``saturation``
   * - ``STATUS`` read at the edge at which ``saturated`` sets (release 1.2)
     - The order is free. The read returns the flag at its landing edge, so
       a read landing at the setting edge returns 0 and the next read 1.
     - ``saturation``
   * - core reset with ``STATUS.saturated`` set (release 1.2)
     - The flag is cleared with the reset, and the first ``STATUS`` read after
       it returns 0. A cfg reset alone leaves the flag as it is.
     - ``saturation``
   * - hop boundary and early-late correction
     - They cannot meet, because corrections come only at ``p`` = 4.
     - ``workload``, ``acquire_early``
   * - counter read (``SAMPLES_LO``, ``DROPS``, ``HOPS`` and the other
       counters) in the cycle in which the counter steps
     - The order is free. The read returns the count at its landing edge.
       ``SAMPLES_HI`` returns the high half latched with the last
       ``SAMPLES_LO`` read, so the pair is consistent.
     - ``registers`` (no run reaches the carry into ``SAMPLES_HI``)
   * - new request raised as ``reg_ack`` falls
     - The request completes once with its own data. The cfg side starts it
       only when the core's acknowledge of the last access has fallen, which
       at the specified clocks it always has by then.
     - ``registers``
   * - register access while the core is in reset
     - No acknowledge until the core is out of reset. The access is then
       performed once.
     - ``resets``
   * - core reset during an access that has not been acknowledged
     - The access is issued again after the reset and completes once, on the
       register values after the reset.
     - ``resets``
   * - core reset after ``reg_ack`` has risen
     - ``reg_ack`` and ``reg_rdata`` stay until ``reg_req`` falls.
     - ``resets``
   * - core reset while a byte waits on the stream (``m_axis_tvalid`` high,
       ``m_axis_tready`` low)
     - ``m_axis_tvalid`` falls with the reset and the byte is lost. The FIFO
       is empty afterwards.
     - ``core_reset``
   * - register access while the cfg side is in reset
     - No acknowledge until the cfg side is out of reset. The access is then
       performed once.
     - ``resets``
   * - cfg reset during an access
     - ``reg_ack`` and ``reg_rdata`` go low. The access is performed at most
       once and must be repeated by the host.
     - ``resets``
   * - cfg reset while samples and packets flow
     - The core keeps its configuration and its timing, and no sample, hop
       command or byte is lost.
     - ``resets``, ``core_reset``
   * - both resets together, asserted and released in either order or at once
     - Every register takes its reset value and any transfer in progress is
       abandoned. An access raised as the later reset ends completes once.
     - ``resets``
   * - output FIFO full
     - See the specification's output FIFO rules. No byte offered with
       ``m_axis_tvalid`` changes before it is taken.
     - ``backpressure``, ``backpressure_truncate``
