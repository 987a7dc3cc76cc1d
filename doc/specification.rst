Chubut-FHBB specification
=========================

Chubut-FHBB is the receiver baseband of a single-channel frequency-hopping FSK
modem for industrial telemetry. It is closed as one flat hard macro,
``chubut_fhbb``, on IHP SG13G2 at 144 MHz. Complex ADC samples enter on the
west edge and are dehopped by a numerically controlled oscillator (NCO) that
follows a pseudo-random hop sequence. Six correlator lanes derotate the
dehopped samples onto the two FSK tones and form symbol energies, which an
accumulate-threshold unit per lane sums into hop-timing hypotheses held in a
two-port SRAM. The earliest hypothesis over the threshold starts tracking, an
early-late gate then holds hop timing, and the sliced bits are framed into
packets for the MAC on the east edge. A request and acknowledge register port
on the north edge configures the block from its own 40 MHz clock.

The ports and registers are specified in the interface specification. This
document gives the function, the timing of the datapath in samples, the
pipeline, the clocks, resets and modes, the floorplan, and the main sizes and
margins. The reference model (``model/``) follows this document sample by
sample.

Parameters and sizes
--------------------

.. list-table::
   :header-rows: 1

   * - Name
     - Value
     - Meaning
   * - ``NUM_LANES``
     - 6 (6 to 8 allowed; see below)
     - correlator lanes, each with its own accumulate-threshold unit and SRAM
   * - hypotheses
     - 256 x ``NUM_LANES``
     - one SRAM word each
   * - symbol
     - 64 samples
     - 256 core cycles at the full sample rate, 562.5 kBd
   * - hop length ``L``
     - 2 to 256 symbols
     - register ``HOP_LEN``
   * - channels
     - 64
     - ``hop_channel[5:0]``

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period
     - Domain
   * - ``core_clk``
     - ``core_clk``, southwest corner
     - 6.944 ns (144 MHz)
     - everything but the cfg side of the register port
   * - ``cfg_clk``
     - ``cfg_clk``, north edge
     - 25 ns (40 MHz)
     - ``reg_port`` only, asynchronous to ``core_clk``

In scan shift both clocks run at 40 ns (25 MHz). The modes are ``func`` and
``scan_shift``. In ``scan_mode`` every clock gate is forced on and both reset
synchronizers pass the reset port straight through. ``scan_en`` selects shift.
Every flip-flop is a scan flip-flop. There are eight chains on ``core_clk`` and
one on ``cfg_clk`` (``scan_in[8:0]``, ``scan_out[8:0]``, chain 8 on
``cfg_clk``), stitched by location. No chain mixes clocks, and none ends on the
first stage of a synchronizer. In the RTL the scan ports exist and
``scan_out`` is driven low; the chains are inserted by the flow.

Resets
~~~~~~

Both resets are active low, asserted asynchronously and released through a
``reset_sync`` (two flip-flops) in their own domain.

``core_rst_n`` resets every ``core_clk`` register, including all configuration
registers, which return to their reset values. While it is asserted, and until
its synchronizer releases, no sample is accepted, ``m_axis_tvalid`` is low,
``hop_strobe`` is low and no register access is acknowledged. After release
the core starts a clear sweep of every SRAM word (256 cycles), and the first
sample accepted after release starts hop 0. The SRAM contents are not reset
and are hidden by the clear sweep. The minimum assertion is 100 ns, which
covers the two-stage core synchronizer with margin. The cfg side of the
register port sees the core reset at once (see below).

``cfg_rst_n`` resets the cfg side of the register port: ``reg_ack`` and
``reg_rdata`` go low and any transfer in progress is abandoned. The core keeps
its configuration and keeps receiving. A register write whose transfer is cut
by ``cfg_rst_n`` is performed at most once, and the host must repeat it. The
minimum assertion is 100 ns (four ``cfg_clk`` periods).

The resets may be asserted together, in either order, and released in either
order.

Sample stream
-------------

``adc_valid`` is sampled at each rising edge of ``core_clk`` together with
``adc_i`` and ``adc_q`` (10-bit two's complement). The edge at which a sample
is taken is its capture edge. A sample is accepted when ``adc_valid`` is high
and no sample was accepted at any of the three edges before, otherwise it is
dropped and counted in ``DROPS``. At the full rate of 36 MS/s a sample arrives
every fourth cycle, so none is dropped. Accepted samples are counted in
``SAMPLES``. All datapath timing below counts accepted samples, and samples
may come further apart than four cycles without changing any result. This
makes the model exact in samples.

Hop sequencer
-------------

The hop timer gives each accepted sample a hop position ``p`` from 0 to
64L - 1. Normally ``p`` rises by one for each sample and wraps from 64L - 1 to
0. A sample at which ``p`` wraps is a hop boundary, with two exceptions: the
first accepted sample after a core reset is also a boundary (with ``p`` = 0),
and a wrap that follows a delay move (below) is not a boundary.

At each boundary, in this order:

1. pending settings are committed (see `Settings and commit`_);
2. the LFSR steps once, from its state or, when a seed load is pending, from
   ``SEED``;
3. the channel is the low six bits of the new LFSR state;
4. the receiver state machine takes its step (see `Receiver control`_), which
   may set ``p`` of this sample to a move value in place of 0;
5. the hop command is issued.

The LFSR has 31 stages and the polynomial x^31 + x^28 + 1. With state
``s[30:0]`` a step is ``s = {s[29:0], s[30] ^ s[27]}``. A zero state stays
zero. Its reset state is the reset value of ``SEED`` (1), so the first hop
uses channel ``step(1)[5:0]`` = 2.

The hop command is ``hop_channel[5:0]`` with a one-cycle ``hop_strobe``. Both
change at the third rising edge after the boundary sample's capture edge
(edge e + 3), and ``hop_channel`` holds its value until the next command. The
bench checks this edge exactly.

Dehop NCO and mixer
-------------------

The NCO has a 32-bit phase ``phi``, reset to 0. Sample n is mixed with
``phi_n``. After each sample the phase steps by the increment of the hop that
the sample belongs to::

    inc = BASE + channel x SPACING          (mod 2^32)
    phi_(n+1) = phi_n + inc                 (mod 2^32)

so the boundary sample is mixed with the phase before the new increment is
used. An early-late correction adds or removes one step (see
`Early-late gate`_).

The table gives 12-bit values of sine and cosine from the top ten phase bits.
With ``k = phi[31:22]``, quadrant ``q = k[9:8]`` and index ``i = k[7:0]``, the
quarter-wave table is ``T[i] = round(2047 sin(2 pi (i + 0.5) / 1024))`` (round
half away from zero), ``i`` = 0 to 255, and

.. list-table::
   :header-rows: 1

   * - q
     - sin
     - cos
   * - 0
     - T[i]
     - T[255 - i]
   * - 1
     - T[255 - i]
     - -T[i]
   * - 2
     - -T[i]
     - -T[255 - i]
   * - 3
     - -T[255 - i]
     - T[i]

``rtl/nco_quarter_table.v`` is generated from this rule by
``scripts/gen_nco_table.py``, and the lanes' tone table ``rtl/tone_table.v`` by
``scripts/gen_tone_table.py``.

The mixer multiplies the sample by exp(-j theta) and rounds half up to 12
bits::

    yi = (xi cos + xq sin + 1024) >>> 11
    yq = (xq cos - xi sin + 1024) >>> 11

The sums lie within +-2,096,128, so the results lie within -1023 to 1023 and
need no saturation. The dehopped sample ``(yi, yq)`` goes to every lane. Lanes
in the east column (2, 3 and 5) take it one cycle later, through a register
in the spine;
this changes no result.

Correlator lanes
----------------

Lane k integrates windows of samples. Its stagger ``g`` is ``STAGGER_k``
while the receiver is not tracking, and 0 for the tracked lane while it is
(see `Receiver control`_). A window ends with a sample whose
``(p - g) mod 64`` is 63, and the next window starts with the following
sample. In steady operation a window is therefore 64 samples starting at
``p = 64 j + g``. Skips, repeats and moves of ``p`` make single windows
shorter or longer, which is accepted.

The slot of a window is taken from ``p`` of its first sample,
``slot = ((p - g) mod 16384) >> 6``, and its low eight bits address the word.
For ``g`` > 0 the last window of a hop ends in the next hop and keeps slot
L - 1.

Sample ``n`` of a window (counting from 0) is derotated onto the mark and
space tones::

    mark_inc  = OFFSET_k + DEVIATION     (mod 2^16)
    space_inc = OFFSET_k - DEVIATION     (mod 2^16)
    theta     = (n x tone_inc) mod 2^16,  m = theta[15:10]
    C[m] = round(127 cos(2 pi m / 64)),   S[m] = C[(m - 16) mod 64]
    ri = yi C[m] + yq S[m]
    rq = yq C[m] - yi S[m]

Each tone has two integrators, ``ai`` and ``aq``, which sum ``ri`` and ``rq``
over the window and are kept as 26-bit two's complement values (they wrap
modulo 2^26; a 64-sample window stays within +-2^24). At the end of a window
each tone's energy is::

    ci = sat16(ai >>> ESHIFT),   cq = sat16(aq >>> ESHIFT)
    e  = (ci^2 + cq^2) >> 12

where ``sat16`` limits to -32768 to 32767, so ``e`` lies within 0 to 2^19 and
fits in 20 bits. The squarer is shared by the two tones: the mark energy comes
one cycle before the space energy.

With the default ``ESHIFT`` of 9, a full-scale tone (amplitude 1023 after the
mixer) gives a correlation of at most 64 x 1023 x 127 = 8,314,944 in
magnitude, ``ci^2 + cq^2`` of at most 16,240^2 = 2.637 x 10^8 and ``e`` of at
most 64,389. Over the longest dwell of 255 hops a word then sums at most
16,419,195, below
the 24-bit limit of 16,777,215, so a full-scale signal does not saturate a word
within one dwell. Smaller ``ESHIFT`` values raise the gain for weak signals and
can saturate.

Each window gives the slicer bit ``mark_e > space_e`` (tie gives 0) and the
symbol energy ``mark_e + space_e`` (21 bits).

Accumulate-threshold unit
-------------------------

Each lane's SRAM holds 256 words, one per slot. A word is a 24-bit energy in
bits 23 to 0 and an 8-bit dwell count in bits 31 to 24.

Energy updates
~~~~~~~~~~~~~~

A window's energies are added to its word when the window started while the
receiver was in the ``DWELL`` state and no clear sweep has started since. The
mark energy is added first and the space energy in the next cycle, to the same
word. Each add gives::

    energy' = min(energy + e, 16,777,215)
    dwell'  = min(dwell + 1, 255)

So a window adds 2 to the dwell count.

Refresh sweep
~~~~~~~~~~~~~

A sweep pointer steps through the 256 addresses, one every cycle, and never
pauses. Each cycle it re-reads the word at the pointer and compares its
energy with the threshold, and writes nothing. So every word is refreshed every
256 cycles. The refresh reads on port B. In the two cycles in which port B
reads an energy update's word, the refresh reads on port A, which is idle
then because those updates write two cycles later.

Search
~~~~~~

A search is started by the receiver control (sample ``p`` = 80 of the first
hop after a dwell). It runs over the next 256 refreshes, which see every word
once, whatever the pointer's start. It covers only windows that lie wholly
inside one hop: the addresses below ``L`` for a lane whose stagger is 0, and
below ``L - 1`` for the others, whose last window runs into the next hop and
would pass for an early signal that is already on the next channel. Over
those words it finds:

* ``first``: the lowest address whose energy is over the threshold (energy >
  ``THRESH``), and whether there is one;
* ``last``: the highest such address;
* ``peak``: the word with the largest energy; a tie keeps the lower address.

The peak compare runs one cycle after the threshold compare, on the registered
word. The results are held until the next search or clear.

Energy compare
~~~~~~~~~~~~~~

The clipped sum of every energy update is also compared with the threshold in the same
cycle. A sum over the threshold sets the lane's bit in ``STATUS.hit``. The bits
are cleared by a clear sweep.

Saturation flag
~~~~~~~~~~~~~~~

From release 1.2, an energy update whose sum is clipped at 16,777,215 sets
the lane's saturation flag at the edge after its S2 cycle, and ``STATUS.saturated``
is the OR of the flags of every lane. Clipped words can no longer be told
apart, so the host reads the flag to know that a search may have chosen among
equal words. The flag is cleared while a clear sweep runs, under the same
condition as the hit bits, and by a core reset. When a clipped update and
the clear fall in one cycle the clear wins, so the flag stays 0. Only an update can clip,
because the S2 energy of every other operation is 0. The set is the adder's
own carry-out term, so the accumulate loop gains one gate input per lane.
Release 1.1 reads 0 in this bit.

Pipeline
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Stage
     - Cycle
     - Work
   * - S0
     - k
     - choose the address (energy slot, else the sweep pointer) and register
       the read address and read enable
   * - S1
     - k + 1
     - SRAM read at edge k + 1; compare the address with the two operations
       ahead and register the forward selects
   * - S2
     - k + 2
     - ``rd_q`` captures the read data at edge k + 2; forward mux, saturating
       add, dwell increment, threshold compare; port A writes at edge k + 3
       when an energy was added

The operation issued at k - 2 writes at edge k + 1, the edge of this read, at
which the SRAM result is not defined, and the one issued at k - 1 writes at
edge k + 2. So the forward mux takes ``sum_q`` (one operation back) before
``sum_qq`` (two back) in place of ``rd_q``. A clear write counts as a producer
with data 0. The single-cycle loop runs from ``rd_q`` or ``sum_q`` through the
forward mux, the 24-bit saturating adder and the threshold compare to the port
A data pins and the flag register. It carries no multicycle path or other
exception. The refresh read on port A has its own capture, forward and compare
path. The SRAM address, enable and write-enable pins are driven from
registers. Assertions in the RTL hold that the pointer advances every cycle,
and cover points record a refresh one and two cycles after an update of its
word.

Clear sweep
~~~~~~~~~~~

A clear sweep writes zero to every word of every lane on port A, one word per
cycle for 256 cycles, at the sweep pointer. It starts after every core reset
and at the boundaries named under `Receiver control`_. During the sweep port A
belongs to the clear alone: energy updates are discarded and the refresh
reads on port A are suspended. A clear also cancels the accumulation of every
window that started before it, and clears the search results and the hit
bits. A hop is at least 128 samples (512 cycles), so a clear started at a
boundary always ends before the next boundary.

Receiver control
----------------

The receiver has the states ``IDLE``, ``CLEAR``, ``DWELL``, ``EVAL`` and
``TRACK``, held in ``peak_select``. It starts in ``IDLE`` after a core reset
(with the reset clear sweep running). It acts only at boundaries, after the
commit, as follows, the first rule that applies winning:

1. a pending stop command: go to ``IDLE``;
2. a pending acquire command: start a clear sweep and go to ``CLEAR``;
3. ``CLEAR``: go to ``DWELL`` with the dwell count at 0;
4. ``DWELL``: add one to the dwell count; when it reaches or passes ``DWELL``,
   go to ``EVAL``;
5. ``EVAL``: add one to the evaluation count; when it reaches E, decide (below);
6. otherwise stay.

E is set at the boundary that enters ``EVAL``, from the ``HOP_LEN`` committed
at that boundary, which is the ``L`` of the first evaluation hop. E is 2 when
that ``L`` is 2 and 1 otherwise. A ``HOP_LEN`` committed at a later boundary
of the evaluation does not change E, and the move of the decision uses the
``L`` committed at the deciding boundary.

In ``EVAL`` the windows that started in the last dwell hop end by ``p`` = 62
of the first evaluation hop. At the sample with ``p`` = 80 of that hop the
search starts in every lane, and it ends within 262 cycles. At ``L`` = 2 the
first evaluation hop ends 48 samples (192 cycles) after the start, before the
search is done, which is why E is 2 there. Every decision therefore comes at
least 112 samples (448 cycles) after the search started.

Decision
~~~~~~~~

Over the lanes with a ``first`` result, with ``g_k`` = ``STAGGER_k``::

    h_first = min (64 first_k + g_k)
    h_last  = max (64 last_k  + g_k)

If no lane has a result, a clear sweep starts and the state goes to ``CLEAR``.
Otherwise the state goes to ``TRACK`` and the tracked lane is the lane of the
largest ``peak`` (a tie keeps the lower lane). The hop timer is moved at this
same boundary sample:

* ``h_first`` > 0: the signal is late by ``s = h_first`` samples. This sample
  takes ``p = 64 L - s`` in place of 0, and the wrap that follows ``s``
  samples later is not a boundary: the LFSR does not step and no hop command
  is issued. The current channel thus lasts ``s + 64 L`` samples.
* ``h_first`` = 0: the signal may be early. Its lead is
  ``d = max(0, 64 (L - 1) - h_last)``, taken from the last window that was
  still wholly inside the signal's hop. This sample takes ``p = d``, so the
  current channel lasts ``64 L - d`` samples.

The move appears at the ports as a shifted ``hop_strobe``. The decision's
figures (``h_first``, ``h_last``, the move and the peak) are latched into the
status registers at every decision, passing or not.

Early-late gate
---------------

While tracking with ``CTRL.elg_enable`` set, the gate keeps the symbol energy
of the tracked lane's latest window of slot 0 (``E_first``) and of slot L - 1
(``E_last``), each marked valid once such a window has started in ``TRACK``.
Energies are taken only while ``CTRL.elg_enable`` is set. ``E_first``,
``E_last``, their valid marks and ``I`` are kept while it is clear.
It acts once a hop, at the first sample with ``p`` = 4 after a wrap of ``p``.
When both energies are valid there, it updates its loop filter with a 24-bit
saturating integrator ``I`` (cleared on entry to ``TRACK``)::

    I = sat24(I + E_first - E_last)
    if I >  256 ELG_THRESH: advance, I = 0
    if I < -256 ELG_THRESH: delay,   I = 0

An advance means the receiver is late: the next sample takes ``p`` = 6 and the
NCO phase step after this sample is doubled. A delay means the receiver is
early: the next sample keeps ``p`` = 4 and the phase step after this sample is
zero. The repeated ``p`` = 4 does not act again. A correction puts a one-step
phase jump inside the current slot-0 window, which lowers its energy and would
bias the next update towards a delay. So a correction marks ``E_first``
invalid, and the slot-0 window in progress does not make it valid again; the
next update comes one hop later. The correction leaves the gate through a registered path of fixed length
and reaches the NCO phase register 2 cycles after the gate's decision, well
before the next sample, which comes at least 4 cycles later. An RTL assertion
holds that latency to at most 8 cycles. The corrections are counted in
``ADVANCES`` and ``DELAYS``, and show at the ports in the bit-exact timing of the
next ``hop_strobe``.

The energy of the last window of a hop reaches the gate 18 cycles after the
hop's last sample, and ``p`` = 4 comes at least 20 cycles after it, so the gate
always has it. The gate prepares its filter bounds from ``E_first`` ahead of
the update and compares ``E_last`` with them in the cycle before.

A window's result is judged by the state and settings of the hop in which the
window ended. The gate takes the tracking state, ``CTRL.elg_enable`` and the
``L`` of the slot L - 1 test from that hop, and the framer takes the tracking
state (see `Slicer and framer`_). At the full rate the result of a hop's last
window arrives up to 14 cycles after the boundary sample, which is after the
boundary's commit and state step. These values are therefore held for the
gate and the framer for 15 cycles after every boundary sample. A window that
ends at or after a boundary sample arrives at least 17 cycles after it.

Slicer and framer
-----------------

While tracking, every window of the tracked lane that started in ``TRACK`` gives
one bit (``mark_e > space_e``). The framer searches the bit stream for
Barker-13, ``1111100110101``, first bit first, exactly. After a match the next
8 bits are the length byte, most significant bit first. A length of 0 ends the
frame with no output. Otherwise that many payload bytes follow, each most
significant bit first, and go to the output FIFO. After the frame the search
starts afresh with an empty bit history. Leaving ``TRACK`` also resets the
framer, after the bit of the last window that ended in ``TRACK``.

Output FIFO
~~~~~~~~~~~

The FIFO holds 16 entries of a byte and a last flag. One entry is always kept
for ending a packet that has started:

* the first byte of a packet is written when the FIFO has 2 free entries, or 1
  when it is also the last byte; otherwise the whole packet is dropped and
  counted in ``PKT_DROPPED``;
* a later byte that is the packet's last is written with ``tlast``;
* a later byte that is not the last is written when 2 entries are free; when
  only 1 is free it is written with ``tlast``, the rest of the packet is
  dropped, and the packet is counted in ``PKT_TRUNCATED``;
* when tracking ends in the middle of a packet (its first byte written, its
  ``tlast`` not), a byte 0x00 with ``tlast`` ends
  it and the packet is counted in ``PKT_TRUNCATED``.

Every packet written is counted in ``PACKETS`` when its ``tlast`` entry is
written.

AXI4-Stream master
~~~~~~~~~~~~~~~~~~

``axis_out`` presents the FIFO's head on ``m_axis_tdata`` and ``m_axis_tlast``
with ``m_axis_tvalid`` high while the FIFO is not empty. A transfer happens at
a rising edge with ``m_axis_tvalid`` and ``m_axis_tready`` both high. While
``m_axis_tvalid`` is high and ``m_axis_tready`` low, data and last do not
change. The MAC may hold ``m_axis_tready`` low for any time. A new byte comes at
most every 8 symbols (2,048 cycles at the full rate).

Settings and commit
-------------------

The registers that steer the datapath (``CTRL``, ``CMD``, ``HOP_LEN``,
``DWELL``, ``ESHIFT``, ``THRESH``, ``BASE``, ``SPACING``, ``SEED``,
``DEVIATION``, ``ELG_THRESH``, ``OFFSET_k`` and ``STAGGER_k``) are written into
shadow registers. A write restarts a count of accepted samples. At a
boundary, if at least 16 samples were accepted since the last such write,
counting the boundary sample and every sample captured at or after the write's
landing edge, every shadow value is committed to the datapath; otherwise all wait for a later
boundary. A write therefore takes effect at the first boundary that comes at
least 16 samples after it, unless a later write holds it back. Settings wider
than 16 bits are written low half first into a staging register, and the
write of the high half moves the whole value into the shadow register, so a
half-written value is never committed.

Register port
-------------

The register port is a four-phase request and acknowledge on ``cfg_clk``. The
host raises ``reg_req`` with ``reg_we``, ``reg_addr`` and ``reg_wdata``
stable, waits for ``reg_ack``, lowers ``reg_req``, and waits for ``reg_ack``
to fall before its next request.

The cfg side (``reg_port``) captures the access and raises its internal
request to the core, which crosses through a ``sync_2ff``. The captured
``reg_we``, ``reg_addr`` and ``reg_wdata`` have no reset. They are loaded only
when a request starts and are read by the core only under the synchronized
request, so a ``cfg_rst_n`` cannot change them while the core may serve it.
The core side (``reg_file``) serves a request only after it has seen the
request low since its own reset, performs the write or reads the register
into a held data register, and raises its acknowledge, which crosses back
through a ``sync_2ff``. The cfg side then loads ``reg_rdata`` (on a read) and
raises ``reg_ack``. The cfg side owns ``reg_ack`` and ``reg_rdata``; only the fall of
``reg_req`` (for ``reg_ack``) or ``cfg_rst_n`` clears them.

A core-ready flag, cleared asynchronously by the core reset and set in the
first cycle after the core synchronizer releases, crosses to the cfg side
through a ``sync_2ff``. Both flops of that ``sync_2ff`` are also cleared by
``core_rst_n`` itself (a ``reset_combine`` with ``cfg_rst_n``), so the cfg
side sees a core reset within a flop's recovery time. Their release needs no
synchronizer, because the flag stays low until the core has left reset.

The cfg side starts a request only with the core ready and the core's
acknowledge low. It takes the read data, which has no reset on the cfg side,
in the cycle in which the synchronized acknowledge arrives, and raises
``reg_ack`` two cycles later only if the acknowledge and the ready flag are
still high. A core reset clears the core's read data and acknowledge at once,
while the synchronized acknowledge lags, and this check drops a read that the
reset may have torn. When the core leaves the ready state during a request
that has not been acknowledged, the cfg side lowers its request and issues it
again once the core is ready and its acknowledge is low. So no access is
acknowledged while the core is in reset, an access that meets a core reset
completes once, after the reset, with the register values after the reset,
and an access that starts during a core reset waits for its end.

Floorplan
---------

The macro is a 3:2 rectangle. The core holds the scan-replaced standard cells
and the six SRAMs at 52% utilization, with a 20 um margin to the die edge. The
die and core sizes are derived from the synthesized netlist and frozen at RTL
freeze (see the run records).

Ports and SRAMs. From release 2.0 every port's pin shape and layer and every
SRAM's origin and orientation come from ``flow/floorplan_table.tsv``, which
``scripts/floorplan_table.tcl`` (``make floorplan-table``) wrote from release
1.2's final database. The floorplan places from the table and the floorplan
check compares every port and SRAM with it, so the chip's floorplan is
undisturbed by a new implementation. Up to release 1.2 the SRAM columns and
the spine's pin regions followed the register area of the netlist, so a few
registers more or fewer moved SRAMs 2, 3 and 5 and the north pins by a site.

Lane count. The first full synthesis, with eight lanes, gave 79,015 logic
cells (163,376 with the 84,361 buffers and ties that synthesis leaves for the
floorplan to remove) and 9,365 flip-flops. A lane with its
accumulate-threshold unit is about 6,700 cells, so six lanes, the fewest
allowed, come nearest the estimate of 32,000 cells. The design therefore has
six lanes and 1,536 hypotheses. The plan's top SRAM row is left out, and the
outline is sized again.

.. code-block:: text

    north  reg_* pins over the spine
    +--------------------------------------------------------------+
    |  W  |====== band B: lane 4 ===| S |==== lane 5 ==========|  E  |
    |  e  | SRAM 4 (pins up)       | p | SRAM 5 (pins up)     |  a  |
    |  s  | SRAM 1 (pins down)     | i | SRAM 3 (pins down)   |  s  |
    |  t  |====== band A: lanes 0, 1 =| n |==== lanes 2, 3 =======|  t  |
    |     | SRAM 0 (pins up)       | e | SRAM 2 (pins up)     |     |
    +--------------------------------------------------------------+
    core_clk at the southwest corner; scan pins on the south edge under the spine

The SRAMs stand in two columns of three, SRAM k belonging to lane k: lanes 0,
1 and 4 in the west column and lanes 2, 3 and 5 in the east column. Row 0 is
flush with the south core edge and rows 1 and 2 are back to back at
mid-height, 7.56 um (two cell rows) apart. Abutted, the SRAMs' edge shapes
break the kit's Metal2 and n-well spacing rules along the seam. Rows 0 and 1 face their pins into band A, and row 2 faces its pins
into band B, which runs along the north core edge. So each lane's loop lies
against its own SRAM's pins. Orientation is R0 for pins down and MX for pins up. Vertical
routing exists only in the west band, the spine and the east band, because
the SRAMs block Metal1 to Metal4. The dehopped sample bus leaves the west band
along both bands and is registered once in the spine before the east lanes.

No placement region holds a unit. A trial gave every lane a fence beside its
own SRAM and the other units fences by their ports, which kept 99% of each
lane's cells in place. It lost 0.7 ns at placement and 1.1 ns at global
route, mostly because the placer of this OpenROAD cannot run timing-driven
with regions (see the run records). Without regions, part of a lane spreads
away from its SRAM, and 35 to 67% of a lane's cells lie nearer another lane's
SRAM.

The grid is Metal1 rails, Metal5 straps across the SRAMs' Metal4 power stripes,
and TopMetal1 straps over the whole core, which are the block's supply pins.
Nothing is drawn on TopMetal2.

The clock enters at the southwest corner, runs up a trunk in the west band and
along one spine in each logic band, with leaves of at most eight sinks. SRAM
clock pins are balanced with the lane registers.

Each spine drives eight taps, and a tap drives the leaf tree of an equal share
of its band's free-running registers. Every clock gate hangs on the tap
nearest to it. A tap with more gates than free loads feeds them through
buffers of at most eight gates each, placed at the middle of their group.
Below a gate, one buffer beside it drives a tree of fanout eight. A gate's
registers that lie in the other logic band hang on a buffer of their own,
placed on that band's edge in the channel beside the SRAM column nearest to
them, which the buffer beside the gate drives directly; its own band's
registers then always sit below at least one group buffer, so that balancing
can delay them apart from the crossing subtree. The SRAMs block Metal1 to
Metal4 between the bands, so a tree net that crossed a row routed through
the west band, the spine or the east band at up to 2.5 times the length that
the tree stage estimated. The tree
builder adds no dummy loads, and each buffer that it places below a tap is
``sg13g2_buf_4`` unless a clock pin that it drives would then exceed the slew
aim of 0.15 ns at the slow corner, in which case it stays ``sg13g2_buf_8``.

Antenna diodes. The SRAM's LEF abstract holds neither its own wire nor the
gates inside it, and its output drivers join their pins only through its own
metal. A net across an SRAM edge can therefore break the kit's cumulative
antenna ratio of 200 in the GDS while the router's antenna check passes it.
Every SRAM input, and every gate that an SRAM output drives, has an
``sg13g2_antennanp`` of its own in the nearest free sites, within 60 um,
placed ahead of the last global route (2,232 diodes) and again after each
repair round. An SRAM clock pin takes two of its tree net's eight loads
for this reason. The final GDS is checked with a strict copy of the kit's
antenna deck (``scripts/antenna_gds.sh``), in which a driver or diode counts
for a layer only where metal at or below that layer joins it.

Sizes and margins
-----------------

SRAM read path. The slow-corner clock-to-output of the SRAM is 5.25 to 5.33 ns,
5.60 ns with the 5% derate. With 0.21 ns of setup uncertainty and the capture
flip-flop's setup, about 0.8 ns of the 6.944 ns period is left for the wire
from the data pins to ``rd_q``. So ``rd_q`` is placed at the data pins.

SRAM input hold. The address, data and enable pins need up to 1.07 ns of hold
at the slow corner and 0.40 ns at the fast corner, about 0.7 ns more than a
flip-flop's clock-to-output gives. The SRAM clocks are balanced with the lane
registers, because running them early would take about 0.7 ns of deliberate
skew, over the 0.6 ns skew limit. So each SRAM input is delayed after its
register by hold repair, which costs the loop about 1.2 ns and leaves it about
1.8 ns of slack.

Outline. Synthesis of the retimed six-lane RTL gives 984,147 um2 of standard
cells after scan replacement. With the six SRAMs (577,600 um2) at 52% the core
is 3,003,359 um2. A 3:2 die with a 20 um margin then measures 2172.96 um by
1448.64 um. Placement starts at 52.59%, because the 1,530 tie cells (one for
each constant pin) are added after the core is sized.

Clock insertion. The farthest sinks, at the northeast corner of the core, lie
about 3.5 mm of Manhattan wire from the clock pin at the southwest corner,
against the specification's 2.7 ns insertion and 0.6 ns skew at the slow
corner, counted over every sink, SRAM clock pins included. A stock tree on the
trial placement gave 3.9 ns, so the trunk and spines are built on the upper
metals with strong buffers.

Repair buffers. From global route on, timing and electrical repair insert
sg13g2_buf_4 and larger only. At the slow corner sg13g2_buf_1 takes 0.59 ns
to drive 108 fF (about 750 um of Metal3), against about 0.29 ns for
sg13g2_buf_4, which costs 7.3 um2 more. A repair step that may use the
weakest buffer isolates one critical sink at a time and strings buffers along
a long net: the routing stage of release 1.0 left 29 sg13g2_buf_1 in a row
(about 3.2 ns) on its worst path, and no later stage removed them. Placement
and clock-tree repair keep every buffer, because each of them removes its
chains and repairs again by sizing, and with the limit placement ended at
-0.60 ns instead of -0.11 ns (see the run records). Hold repair chooses among
the allowed buffers and the kit's delay cells.

Clock balancing. Sinks earlier than the skew target of 0.33 ns allows are
delayed by ``sg13g2_buf_4`` cells of about 0.15 ns each at the slow corner.
Each round puts one buffer ahead of the highest driver in the tree (a spine,
a tap, a feeder, a gate or a tree buffer) whose sinks include one below the
target and could all take 0.15 ns more without passing the latest sink. A
subtree that is early as a whole so costs one buffer, where release 1.2 put
one ahead of each of its leaves (694 in all). A delay buffer on the launch
side of a path costs that path its delay, so a leaf that already lies within
0.36 ns of the latest sink keeps its timing where one of its sinks launches a
path with less than 0.4 ns of setup slack. The target is 0.33 ns, below the
0.54 ns that the power plan allows, because the 0.6 ns skew limit also has to
cover the change from the placement estimate to the routed tree: 0.06 ns in
release 1.0, and up to 0.15 ns at the latest sinks of the band-split trial of
release 2.0 (runs/power_recovery.rst). Up to eight rounds are run.

Skew after routing. The router detours a few clock nets around crowded
Metal4 at the mouths of the channels between the SRAMs, which the placement
estimate cannot see: on the band-split trial's routed database one leaf-level
net routed 553 um for 155 um of spread, and its 42 sinks came out 0.34 ns
later than estimated (runs/power_recovery.rst). So the repair stage holds the
skew over every sink to 0.55 ns on the extracted parasitics, which are
sign-off's (the flow's extraction of the 9c69f0d database read the same
2.238 ns and 0.855 ns as sign-off's). In each round the slowest buffer stage
(over 0.25 ns) above a sink later than the window allows goes from
``sg13g2_buf_4`` to ``sg13g2_buf_8``, unless its sinks' setup slack would
then fall below the design's worst slack, and the sinks of one leaf that lie
below the window get a ``sg13g2_buf_4`` ahead of them where every path that
they launch keeps 0.4 ns of setup slack and every other input 0.10 ns of
hold slack, as for useful skew. SRAM clock pins launch the accumulate loop,
whose slack is under 0.4 ns, so that rule leaves them where they are.

Transition limit. Both modes' constraints set a design-wide transition limit
of 1.39 ns, a fifth of the 6.944 ns core_clk period, in place of the Liberty's
2.507 ns, which is only the end of its tables. At the limit a single transition
takes a fifth of the cycle, and a flip-flop's setup grows with the slew at its
data pin (0.64 ns at 1.56 ns of slew in release 1.0). A single-size gate such
as ``sg13g2_a221oi_1`` reaches 1.39 ns at about 70 fF, so long nets of such
gates get a buffer. The scan shift mode, at 40 ns, keeps the same limit,
because its nets are the same wires.

Capacitance margin. The routed repair sizes or buffers every driver whose
load is over 90% of its Liberty capacitance limit at any corner, so that
the wires that later repair rounds and the antenna pass move cannot take a
net over its limit. An SRAM output, whose limit is 64 fF at the slow corner,
gets a buffer at its pin. Release 1.2 ended with a flop output at 299 of 300 fF.

Power. At the typical corner about 30 mW of SRAM reads and 20 to 30 mW of logic
and clock, about 50 mA at 1.2 V. The refresh does not write, which saves about
38 mW of SRAM write power (33 pJ a write at the typical corner). The drop limit
is 3% of the supply on each rail. The block has one level, so the limit is not
shared with a lower level and flat timing across a hierarchy does not arise.

Power budget. The specification's goals are 90.0 mW over the workload at the
typical corner, 20.0 mW of it in the clock network. The budget by part
follows from release 1.2's sign-off, taken apart with ``make power-parts``,
and from what each fix of release 2.0 can remove.

===============================================  ===========  ============
Part                                             Release 1.2  Budget
===============================================  ===========  ============
SRAMs, fixed by the update and refresh schedule  22.5 mW      22.5 mW
registers' clock pins, free-running and gated    28.9 mW      26.0 mW
registers' data and reset pins                   7.7 mW       8.0 mW
combinational logic, delay cells included        10.6 mW      11.0 mW
clock network                                    24.0 mW      at most 20.0 mW
total                                            93.7 mW      at most 90.0 mW
===============================================  ===========  ============

Within the clock network, the leaves (12.4 mW) are the largest share, and a
leaf of at most eight sinks and about 37 fF is driven within the slew aim by
``sg13g2_buf_4``, which saves about 7 uW a leaf against ``sg13g2_buf_8``.
The balance buffers (3.1 mW) and the dummy loads (1.0 mW) are the next
shares, and the gated subtrees (1.5 mW) cost little, because their gates are
open for a few per cent of the cycles. A clock gate saves about 6.8 uW a
free-running flop in the cycles that it is closed. The transition limit adds
about 0.3 mW of buffers to the combinational logic.

