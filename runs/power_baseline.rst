Power baseline
==============

Release 1.2 is signed off at 93.7 mW over the workload at the typical corner,
24.0 mW of it in the clock network. Before any fix, that power was taken
apart by part from sign-off's per-instance power (``power/instances.tsv``,
typical corner, the workload's activity from sign-off's own gate-level run)
with ``make power-parts`` (``scripts/power_parts.tcl`` and
``scripts/power_parts.py``). The script traces every clock net from its
source, classifies each instance, and measures the registers a second time
with only their clock pin toggling. The parts add up to sign-off's total and
the clock parts to its clock figure, which the script checks.

Two databases were measured:

- release 1.2 as signed off, the ECO database of ``make signoff`` at
  e4b0129 (sign-off of ``chubut_fhbb-eco1``);
- a rebuild of the rolled-in RTL of commit a8e1c31 at release 1.2's flow
  settings (``make final NUM_CORES=8``, then ``signoff run --only
  parasitics,power,slack,clocks,electrical``), at the end of this record.

Release 1.2 by part
-------------------

======================================  ======  ==========  ==============
Part                                    Cells   Total (mW)  Clock pin (mW)
======================================  ======  ==========  ==============
clock root and spine buffers                 3       0.244
clock taps (``sg13g2_buf_16``)              16       0.952
inner tree buffers (``sg13g2_buf_8``)      176       4.301
leaf buffers (``sg13g2_buf_8``)            678      12.412
balance buffers (``sg13g2_buf_4``)         694       3.093
dummy loads of the tree builder            287       0.960
split and slew buffers                       1       0.002
clock gates                                111       0.411
gated subtree buffers                      589       1.525
cfg_clk tree                                25       0.119
ECO clock leaf                               1       0.012
registers, free-running core_clk          4765      31.661          26.980
registers, behind a clock gate            3335       4.856           1.787
registers, cfg_clk                          70       0.109           0.109
SRAMs                                        6      22.492
SRAM input delay chains from registers     205       0.204
delay chains from logic to SRAM inputs     165       0.000
other hold cells                           677       0.050
combinational logic, six ``corr_lane``   32854       8.475
combinational logic, six ``u_accum``     12417       0.363
combinational logic, ``u_dehop_mixer``    4125       1.125
combinational logic, ``u_dehop_nco``      2920       0.252
combinational logic, other units         6921       0.094
ties, fill, antenna diodes              115755       0.000
clock network                             2581      24.030
total                                   186796      93.713
======================================  ======  ==========  ==============

The clock network is a quarter of the power, and the free-running registers'
clock pins draw 27.0 mW more, so the clock's total reach is over half of
the block. Inside the clock network:

- The 678 leaf buffers are all ``sg13g2_buf_8``, chosen by the tree builder
  for every branch, and draw 12.4 mW, 7.2 mW of it internal. A leaf drives at
  most eight sinks, about 37 fF with its wire, which ``sg13g2_buf_4`` drives
  within the slew aim.
- The 694 balance buffers, one ahead of each early leaf, draw 3.1 mW. They
  were placed leaf by leaf, although whole taps of the west band were early
  together.
- The 287 dummy loads (74 ``sg13g2_buf_8`` and 213 inverters) draw 0.96 mW
  and drive nothing.
- The gated subtrees draw 1.5 mW, because their gates are open for a few
  per cent of the cycles.

Outside the clock, the SRAMs (22.5 mW) are set by the update and refresh
schedule, and the combinational logic (10.3 mW) is mostly the six correlator
lanes. The 367 synthesized cells without a load are part of the
``corr_lane`` and ``u_accum`` lines and draw almost nothing.

Free-running registers that the workload seldom loads
------------------------------------------------------

The locked bench's ``workload`` run (49,710 cycles after reset) was replayed
under Verilator with a monitor that counts, for every register on the
free-running core_clk tree of the RTL of a8e1c31, the cycles in which its
value changed. That share is a lower bound on the cycles in which the
register is loaded. Of 8,278 registers, 4,847 are free-running, 3,363 behind
a gate and 68 on cfg_clk. A gate would save about 6.8 uW a free-running flop
in the cycles that it is closed (4.5 uW of clock pin and 2.3 uW of leaf
buffer a sink, release 1.2's figures).

==================  =====================  =====  ===================  ==========
Register            Unit                   Flops  Cycles changed (%)   Gate (mW)
==================  =====================  =====  ===================  ==========
rd_a_q              accum_threshold (x6)     192  0.00                 1.306
sum_q               accum_threshold (x6)     192  0.05                 1.305
sum_qq              accum_threshold (x6)     192  0.05                 1.305
rd_q                accum_threshold (x6)     192  1.74                 1.283
s2_margin_q         accum_threshold (x6)     150  0.76                 1.012
search_threshold_q  accum_threshold (x6)     144  0.00                 0.979
peak_energy_q       accum_threshold (x6)     144  0.01                 0.979
s3_energy_q         accum_threshold (x6)     144  1.73                 0.962
ring_q              axis_out                 135  0.01                 0.918
s2_energy_q         accum_threshold (x6)     120  0.04                 0.816
s0_energy_q         accum_threshold (x6)     120  0.76                 0.810
s1_energy_q         accum_threshold (x6)     120  0.76                 0.810
end_stage_q         corr_lane (x6)            72  4.99                 0.465
search_hop_len_q    accum_threshold (x6)      54  0.00                 0.367
clear_count_q       accum_threshold (x6)      54  1.03                 0.363
first_slot_q        accum_threshold (x6)      48  0.00                 0.326
peak_dwell_q        accum_threshold (x6)      48  0.00                 0.326
last_slot_q         accum_threshold (x6)      48  0.00                 0.326
peak_slot_q         accum_threshold (x6)      48  0.00                 0.326
dump_slot_q         corr_lane (x6)            48  0.38                 0.325
end_slot_q          corr_lane (x6)            48  0.38                 0.325
held_slot_q         corr_lane (x6)            48  0.38                 0.325
late_slot_q         corr_lane (x6)            48  0.38                 0.325
window_slot_q       corr_lane (x6)            48  0.38                 0.325
search_count_q      accum_threshold (x6)      48  0.51                 0.325
s3_dwell_q          accum_threshold (x6)      48  0.70                 0.324
stagger_shadow_q    reg_file (x6)             36  0.00                 0.245
product_q           dehop_nco                 32  0.09                 0.217
increment_q         dehop_nco                 32  0.09                 0.217
mark_phase_q        corr_lane (x6)            36  24.57                0.185
other registers     188 groups              2158                       7.104
==================  =====================  =====  ===================  ==========

The accumulate loop's registers (``rd_q``, ``rd_a_q``, ``sum_q``,
``sum_qq``) and the SRAM input registers are loaded in every cycle, although
their values seldom change, and they stay on the free-running tree, because
a gate in the loop would take the setup that the loop needs. The groups with
a natural enable were the lane's window and slot registers, the output
ring, the peak merge registers and the stagger shadows, which release 2.0
gates. The search and peak registers of ``accum_threshold`` (546 flops, open
about 1% of the cycles, about 3.7 mW) and the framer's counters (92 flops)
are left for a later release.

Rebuild at release 1.2's flow settings
--------------------------------------

The rolled-in RTL placed differently, and on that placement release 1.2's
clock tree script hung lane 0's sample gate on a tap at the far east end of
the other band. The script hung each gate on the nearest tap with a free
load, and 16 taps with 7 free loads each had 112 places for 111 gates, so the
last gates went to distant taps. That gated tree became the latest sink by
0.6 ns (2.571 ns against 1.9 ns for the rest at round 0), and balancing
then put 5,408 balance buffers ahead of the earlier leaves, from 1.771 to
2.602 ns after five rounds:

.. code-block:: text

    clock tree: round 0, sinks from 1.144 to 2.571 ns
    clock tree: round 5, sinks from 1.771 to 2.602 ns
    clock tree: 5408 balance buffers, 9 leaves left early to spare a launch path

After the tree the rebuild missed setup by 1.15 ns (-450 ns in all), against
-0.28 ns for release 1.1's tree. It went on to GDS (the repair stage ended
at -7.2 on its score after four rounds), and sign-off of that database with
``--only parasitics,power,slack,clocks,electrical`` read:

======================================  =====  ===========  ==========
Part                                    Cells  Rebuild      Release 1.2
======================================  =====  ===========  ==========
balance buffers                          5408  23.297 mW    3.093 mW
leaf buffers (``sg13g2_buf_8``)           671  12.384 mW    12.412 mW
inner tree buffers                        176  3.960 mW     4.301 mW
dummy loads                               271  1.087 mW     0.960 mW
root, spines and taps                      19  1.264 mW     1.196 mW
clock gates and gated subtrees            700  1.933 mW     1.936 mW
**clock network**                        7265  44.027 mW    24.030 mW
registers (clock pins 28.881 mW)         8170  36.585 mW    36.626 mW
SRAMs                                       6  22.492 mW    22.492 mW
**total**                              186371  114.106 mW   93.713 mW
======================================  =====  ===========  ==========

Setup missed by 0.533 ns on 36 endpoints and the port-register skew check
failed (0.551 ns against 0.5), so the rebuild is no release. Every part but
the balance buffers matches release 1.2 within 0.4 mW. Release 1.2's
signed-off figures above are therefore the baseline that the fixes are
measured against, and the rebuild is kept as the record of the fault of the
old gate hookup, which release 2.0 removes (``power_recovery.rst``).
