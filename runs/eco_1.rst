Release 1.2 ECO: saturation flag
================================

Release 1.2 adds ``STATUS[7]`` (``saturated``) to release 1.1 by a functional
ECO. The frozen RTL, cases and flow scripts are unchanged, so ``make`` still
builds release 1.1's database. The RTL, model, case generator, regenerated
case and bench change is ``eco/saturation_flag.patch``, which ``make
eco-source`` applies to a copy in ``build/eco1/src``. That copy is
synthesized with the release's settings into ``build/eco1/1_synth.v``, the
reference for equivalence. The ECO stage, ``eco/saturation_flag.tcl``, edits
release 1.1's routed database with sign-off's parasitics of it, and
``flow/finish.tcl`` writes the final database, netlist and GDS as for
release 1.1. Sign-off of the result is ``signoff/chubut_fhbb_eco1.toml``.

The stage was judged in five trials on release 1.1's database of the
ce8bf8c run, below. The release run is ``make signoff NUM_CORES=8`` on a clean
clone of e4b0129 with an empty ``build/``. It rebuilt release 1.1, whose
routed DEF is byte for byte the ce8bf8c run's, and ran the ECO stage on it.
Before the run reached its sign-off step its clone was moved on to 141d114,
which adds only ``doc/verification.rst`` and the ``chubut_fhbb-eco1`` rows of
``runs/signoff.csv``, recorded with ``--record`` from sign-off of trial 5.
The release run's ECO database is byte for byte trial 5's (SHA-256
``345a1809971f361ef75f31622345166c0d5eb3e5bf889c70e7f23270e5fbb6d8``), and so
are its DEF and netlist; its GDS differs in the time stamps alone.

In the release run, sign-off of ``chubut_fhbb`` (release 1.1 rebuilt) gave
SIGNOFF PASS with 30 checks, and sign-off of ``chubut_fhbb-eco1`` gave
SIGNOFF PASS with 31 checks (DRC with the kit's extra rules 3,056 s). Every
project script passed on both databases: clock insertion and skew, scan
shift, TopMetal2, the loop slack of every lane, and on the ECO database the
flag mutants. ``signoff run --release`` on the release run's ECO database
gave SIGNOFF PASS with 31 checks. ``make signoff`` exited 0 after 3 h 30 min on 8 threads: release 1.1's flow took
75 minutes, its sign-off 54, the ECO's patched synthesis, stage and GDS 22
beside that sign-off, the ECO's sign-off 51 and the scripts and views 29.
The release run's views equal those built from trial 5 but for the date line
of each SPEF and the time stamps of the GDS.

The edit
--------

The edit is written by hand. Every object is found by query in release
1.1's database, and nothing of release 1.1 is removed or moved.

.. list-table::
   :header-rows: 1

   * - Cells
     - Per
     - Function
   * - ``gen_lane[k].u_accum.saturated_q$_DFF_PN0_`` (``sg13g2_sdfrbpq_1``)
     - lane
     - the flag, with the name that synthesis of the patched RTL gives it
   * - ``eco_saturated_set_k`` (``sg13g2_a21oi_1``)
     - lane
     - ``~(add_g5[19] & high_ones[3] | saturated_q)``, the adder's saturate
       term as one more gate input
   * - ``eco_saturated_clear_k`` (``sg13g2_nor3_1``)
     - lane
     - the flag's next state, cleared by ``clear_busy_q`` and ``s2_clr_q``
   * - ``eco_saturated_buffer_k`` (``sg13g2_buf_4``)
     - lane
     - drives the flag to the register file
   * - ``eco_clock_leaf_k`` (``sg13g2_buf_8``)
     - lane without a leaf in reach
     - a leaf buffer beside the nearest leaf buffer of the free-running tree,
       on its input net
   * - ``eco_saturated_or_0``, ``eco_saturated_or_1`` (``or4``, ``or3``)
     - block
     - the OR of the six flags
   * - ``eco_status_decode_0`` to ``_2`` (``nor4``, ``nor2``, ``and4``)
     - block
     - the decode of address 0x20
   * - ``eco_status_saturated`` (``sg13g2_a21o_1``)
     - block
     - read data bit 7 ORed with the decode ANDed with the flags

Synthesis removed the buffers that drove ``add_g5[19]``, so the stage finds
the carry-out's net by walking back from that name through the buffers of
the synthesized netlist. ``high_ones[3]`` is a kept wire that nothing reads
in release 1.1. ``clear_busy_q`` resets to 1 and is stored inverted, so the
clear is taken from the inverter on its flop's output, which ``hit_q``'s
clear reads too. ``req_addr[2]`` already drives eight pins, the fanout
limit, so the decode takes its complement from the read multiplexer's
inverter on it. Reset, scan enable and clock come from the nearest net of the
same tree with a load to spare. Each flag is spliced into a ``core_clk``
chain after the nearest flop that is not a register of the accumulate loop
and has over 1 ns of setup slack at its output.

The set gate takes the free site nearest the output pin of the carry-out's
driver, and the lane's other cells are legalized beside it with every start
cell locked. Fill is removed before and put back after. Only the touched
nets lose their wires; then incremental global routing, detailed routing, the
antenna pass, extraction as sign-off extracts, and a repair round that holds
every new or rerouted net to 80% of its slew and capacitance limits and
repairs hold misses, all at 8 threads.

Trials
------

Every trial ran the stage on release 1.1's database (the ce8bf8c run) with
that run's sign-off parasitics.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Result after routing, slow corner unless named
   * - 1
     - flag cells at ``hit_q``
     - setup -0.384 ns in lane 4's loop: the carry-out's net reached the set
       gate 470 um away and carried 0.108 pF (``_159368_``, 0.643 ns)
   * - 2
     - flag cells at the carry-out's driver
     - setup +0.010 ns, but four flags spliced after loop registers
       (``sum_qq``, ``sum_q``, ``rd_a_q``), which the next trial forbids
   * - 3
     - splice after an off-loop flop with over 1 ns of slack
     - setup +0.024 ns; loop slack lane 4 +0.032 and lane 5 +0.032 ns (from
       +0.101 and +0.150): the legalizer put lane 5's set gate 26 um from the
       driver, and the carry-out's net went from 0.028 to 0.043 pF; sign-off
       ``equiv`` failed on the six flags
   * - 4
     - set gate in the free site nearest the driver's pin
     - setup +0.011 ns (lane 1 ``end_slot_q[7]``: the router lengthened the
       net of ``place21677`` by 20 fF)
   * - 5
     - clear from the inverter on ``clear_busy_q``'s flop
     - setup +0.010 ns, hold +0.139 / +0.051 / +0.008 ns (slow, typical,
       fast); an edit-only database passed sign-off ``equiv`` against the
       patched synthesis (6 of 6 items)

The first run of trial 1 stopped with a segmentation fault: the list of start
cells was taken before the fill was removed, and locking them touched
destroyed fill cells. Trial 1 also named a clock net like its buffer, so
extraction wrote nodes that the SPEF reader could not place (825 warnings
of STA-1652). Trial 3's equivalence failure came from ``clear_busy_q``, whose
flop holds the inverse of the register. Trial 5 is the committed stage.

Before and after
----------------

Release 1.1 is the ce8bf8c run, signed off with sign-off's parasitics, and
release 1.2 its ECO. Timing is sign-off's, and loop slack, insertion and skew
come from the project's scripts on sign-off's parasitics.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2
   * - setup, slow / typical / fast (ns)
     - +0.023 / +1.581 / +2.194
     - +0.010 / +1.581 / +2.194
   * - worst setup endpoint
     - lane 2 ``s2_margin_q[23]`` from ``u_reg_file.thresh_active_q[3]``
     - lane 1 ``end_slot_q[7]`` from ``u_peak_select.tracked_q[0]``
   * - ``thresh_active_q[3]`` to lane 2 ``s2_margin_q[23]`` (ns)
     - +0.0230
     - +0.0246
   * - lane 4 peak compare, ``peak_energy_q[2]`` (ns)
     - +0.1509
     - +0.1482
   * - hold, slow / typical / fast (ns)
     - +0.143 / +0.077 / +0.022
     - +0.139 / +0.051 / +0.008
   * - loop slack, lanes 0 to 5 (ns)
     - +0.571, +0.191, +0.895, +0.897, +0.101, +0.150
     - +0.508, +0.166, +0.870, +0.808, +0.057, +0.087
   * - loop to the flags, lanes 0 to 5 (ns)
     - none
     - +2.108, +1.393, +2.282, +2.574, +1.356, +1.283
   * - core_clk insertion / skew, slow (ns)
     - 1.898 / 0.513, 8,106 sinks
     - 1.898 / 0.513, 8,112 sinks
   * - worst slew / capacitance, slow
     - 2.428 of 2.507 ns / 299 of 300 fF
     - the same pins and values
   * - worst share of a limit, new and rerouted nets
     - none
     - 63% (``_068335_``, 189 of 300 fF)
   * - power, typical (mW); clock network
     - 93.6; 24.0
     - 93.7; 24.0
   * - IR drop VDD / VSS
     - 0.21% / 0.09%
     - 0.21% / 0.09%
   * - cells: logic / placed / scan flops
     - 59,497 / 72,948 / 8,164
     - 59,505 / 72,985 / 8,170
   * - cells added / moved / removed / resized, nets rerouted
     - 
     - 31 / 0 / 0 / 0, 115

Lanes 4 and 5 lost 44 and 63 ps of loop slack, the price of one more gate
input and its stub on the carry-out's net; lane 5's set gate stands 36 um from
the driver, the nearest free site. The setup endpoint moved because the router
rerouted the net of ``place21677`` in ``u_peak_select`` and gave it 20 fF
more (0.087 to 0.107 pF). The fast hold of +0.008 ns is ``b_en_q`` of lane 3
to lane 2's SRAM ``B_REN``, after lane 2's flag was spliced behind that flop.
The repair round found no new or rerouted net over 80% of a limit and no hold
miss, so it added no cell.

The stage's own lines, after routing and extraction::

    eco: 113 nets rerouted or new
    eco: slow setup 0.0100 hold 0.1391
    eco: typ setup 1.5149 hold 0.0512
    eco: fast setup 2.1338 hold 0.0079
    eco: eco_margin_1, 113 nets checked, 0 over 80% of a slew or capacitance limit

and sign-off's::

    PASS  frozen       7 of 7 items passed
            note: clock_tree: frozen.except allows 7 changes
    PASS  goals        5 of 5 items passed
    slack  setup/func/slow_1p08V_125C  0.010039 ns (at least 0), u_peak_select.tracked_q[0]$_DFFE_PN0P_/Q to gen_lane[1].u_corr_lane.end_slot_q[7]$_DFFE_PN0P_/D
    slack  hold/scan_shift/fast_1p32V_m40C  0.007869 ns (at least 0), gen_lane[3].u_accum.b_en_q$_DFF_PN0_/Q to gen_lane[2].u_accum.u_sram.u_macro/B_REN

The stage counts 113 new or rerouted nets by comparing sampled wire entries;
the routed DEFs of the two databases differ in 115 nets (31 new, 84
rerouted), which is also sign-off's ``nets_rerouted``. The goal's bound of 150
comes from trial 3's 119 with a quarter added, and ``cells_added`` is bounded
by the edit's 30 cells, up to 6 leaf buffers and 4 repair cells.

Slew and capacitance
--------------------

``report_check_types -max_slew -max_capacitance -max_count 10`` on each
database with sign-off's parasitics gives the same ten pins before and
after at the slow corner, because none of their nets is touched by the ECO.

.. list-table::
   :header-rows: 1

   * - Slew pin
     - Slew (ns, limit 2.507)
     - Capacitance pin
     - Capacitance (fF)
   * - ``place17033/A``, ``place17031/A``, ``ANTENNA_360/A``, ``ANTENNA_52/A``
     - 2.428
     - ``place17385/X``
     - 299 of 300
   * - ``place17039/A``, ``place17034/A``, ``place17027/A``, ``place17037/A``
     - 2.427
     - ``gen_lane[5].u_corr_lane.dump_slot_q[1]``
     - 298 of 300
   * - ``place17026/A``, ``_203633_/Y``
     - 2.427
     - ``place18105/X``, ``gen_lane[3].u_corr_lane.end_slot_q[2]``
     - 288 of 300
   * - 
     - 
     - ``sym_energy_q[10]``, ``gen_lane[0].u_corr_lane.square_cross_q[15]``
     - 286, 285 of 300
   * - 
     - 
     - ``place18692/X``; SRAM ``A_DOUT[0]``
     - 284 of 300; 59 of 64

The slew pins are the loads of one reset net. Among the ECO's 115 new and
rerouted nets the worst shares of a limit are:

.. list-table::
   :header-rows: 1

   * - Net
     - Worst pin
     - Share
   * - ``_068335_``
     - ``_145889_/Y``, 189 of 300 fF
     - 63%
   * - ``net22071``
     - lane 4 SRAM ``B_ADDR[3]``, 0.339 of 0.595 ns
     - 57%
   * - ``gen_lane[0].u_accum.b_en_q``
     - lane 2 SRAM ``B_MEN``, 0.317 of 0.595 ns
     - 53%
   * - ``_075601_``
     - ``_153665_/Y``, 156 of 300 fF
     - 52%
   * - ``_084490_``
     - lane 3 SRAM ``A_DIN[16]``, 0.294 of 0.595 ns
     - 49%
   * - ``eco_saturated_0``, the longest flag
     - ``eco_saturated_buffer_0/X``, 300 of 1,200 fF
     - 25%

Not checked
-----------

* Release 1.1's nets at 97 to 99.7% of a limit are left as they were; the
  ECO holds only its own nets to 80%.
* The assertions of the flag run on RTL only. The netlist runs rest on the
  equivalence proof.
* The OR terms of lanes 1, 3 and 4 are never the only set flag in the
  ``saturation`` run, so no ``STATUS`` read shows each of them alone.
* The stage was judged on the trial's database and then repeated by the
  release run; the two are compared in the paragraph at the top.
