Worst paths by timing class
===========================

The run records give the worst slack of each check but not the paths behind
it. This record names the worst path of each timing class on the final
layout of rc-1, the release candidate's sign-off run on commit 0cca1c4
(the route-4 layout), with the parasitics that run extracted. It covers setup at SS in func and bist, and
hold at SS and at FF in both modes.

Method
------

``make report-paths`` runs ``scripts/worst_paths.tcl`` in OpenROAD once for
each mode and corner, four sessions of about 70 s each on 4 threads. Each
session loads the LVT, RVT and SLVT libraries of one corner and the three
macro views, the final DEF, the SPEF of that corner from the sign-off run
and the mode's constraints, with propagated clocks. OpenROAD takes the
router's place here because the router's own timer, given the same inputs,
reported other slacks than sign-off's (16.5 against 17.7 ps at the worst
setup path), as ``tools/README.rst`` shows. The DEF is read because OpenROAD
can't open the router's database, and it is the layout that sign-off timed. ``scripts/worst_paths.py`` joins the sessions into the table
below.

The block's worst slacks equal the sign-off run's (setup 17.7 ps at SS, hold
34.8 ps at SS and 12.4 ps at FF). So does the worst slack at the end point
of every class, except the two that are taken only through a macro's read
(``codebook_read`` and ``sign_flip``), whose end registers have worse paths
from other sources.

The classes are found by instance name, and the port groups by the edge of
their pin shapes in the layout. A pattern that matches nothing, a port off
the three pin edges or a clock gate outside the three gate classes stops the
run. ``make report-paths-case`` renames the last Hadamard stage in a copy of
the DEF and checks that the run then fails::

    FAIL worst paths: hadamard_last: no pins (lib_pin_name == D) on cells matching u_hadamard\.g_stride16\[\d+\]\.result_q\[\d+\].*
    PASS worst paths case: the report failed on a layout without the last Hadamard stage

- ``codebook_read`` runs from a codebook bank's read through the
  four-to-one return mux to the window slot registers (``g_slot[*].stored``).
- ``hadamard_cross``, ``hadamard_middle`` and ``hadamard_last`` end at
  ``crossed_q`` (cross-beat add and stride 1), ``middle_q`` (strides 2 and 4)
  and ``result_q`` (strides 8 and 16). The middle stage was not asked for,
  but it holds the block's worst path.
- ``decode_multiply`` and ``decode_add`` end at ``product`` and ``lane_q``
  of ``u_decode``.
- ``sign_flip`` runs from a sign memory's read to the lane registers of
  ``u_signflip``.
- ``bf16`` ends at the normalize and pack registers of ``u_bf16``.
- ``west_stream``, ``east_output``, ``south_control`` and ``south_test`` take
  the paths from the inputs and to the outputs of each edge. The south edge
  is split into the AXI4-Lite port and the phase, reset, scan and BIST pins.
- ``root_gates``, ``lane_gates`` and ``other_gates`` end at the enables of
  the nine unit root gates, of the lane-group gates of decode, Hadamard, sign
  flip, BF16 and output buffer, and of all other gates (gather, intake,
  control and the cfg_clk gate). From release 2.0 ``macro_gates`` ends at
  the 14 gates of the macro clock pins, which ``other_gates`` leaves out.
- ``synchronizers`` ends at any ``vqd_sync`` stage, and ``reset_tree`` starts
  at the two reset registers and the last synchronizer stage of each reset.
- ``block`` takes every path.

The data path runs from the launching clock pin, or from the input port, to
the end. Depth counts the cells after the launching register or macro. Macro
delay is the macro's clock-to-output arc, and wire delay the step in arrival
from a driver's output to a load's input. A wire's capacitance is part of the
delay of the cell that drives it. ``near`` counts the class's end points
whose slack is less than 30 ps above the block's worst slack for the same
check and corner.

In every session, each of the 11,973 register data pins and each end point
of a class has a setup check, except 32 data pins tied to a constant (bit 0
of each first-stage element in ``u_decode``, which is always 1). Every gate
enable has a setup check as well. The ICG cell's clock arc carries a
condition that the timer can't pass when ENA or SE is held at 1. Both modes
hold ``scan_en`` at 0 and no enable is constant, so the registers behind the
root and lane-group gates are timed. No class was without a path in any
session.

Results
-------

Func and bist give the same path in every class. Only the hold ``near``
counts of the whole block differ, because bist holds the memory wrappers'
``test_sel`` constant. The table is ``build/paths/worst_paths.txt`` as
``make report-paths`` wrote it.

::

    check  corner  mode        class            slack ps  data ps  depth  cell %  wire %  macro %  near   start                                                         end
    setup  SS      func, bist  codebook_read    410.8     466.2    2      22.0    26.6    51.4     0      u_gather.g_stage[1].g_bank[1].u_ram.u_macro/clk               u_gather.u_window.g_entry[3].g_slot[6].stored[2]$_DFF_P_/D
    setup  SS      func, bist  hadamard_cross   27.2      867.9    23     99.6    0.4     0.0      52     u_decode.g_group[1].g_lane[3].lane_q[1]$_DFF_P_/CLK           u_hadamard.g_stride1[11].crossed_q[15]$_DFF_P_/D
    setup  SS      func, bist  hadamard_middle  17.7      886.4    23     99.7    0.3     0.0      49     u_hadamard.g_stride1[1].crossed_q[0]$_DFF_P_/CLK              u_hadamard.g_stride4[5].middle_q[17]$_DFF_P_/D
    setup  SS      func, bist  hadamard_last    20.0      883.4    26     99.7    0.3     0.0      64     u_hadamard.g_stride4[18].middle_q[0]$_DFF_P_/CLK              u_hadamard.g_stride16[26].result_q[19]$_DFF_P_/D
    setup  SS      func, bist  decode_multiply  97.1      800.9    17     98.9    1.1     0.0      0      u_decode.fetch_scale[2]$_DFF_P_/CLK                           u_decode.g_group[2].product[3][10]$_DFF_P_/D
    setup  SS      func, bist  decode_add       36.1      883.6    21     99.6    0.4     0.0      5      u_decode.g_group[1].negate[6]$_DFF_P_/CLK                     u_decode.g_group[1].g_lane[6].lane_q[14]$_DFF_P_/D
    setup  SS      func, bist  sign_flip        246.8     604.3    4      58.0    2.3     39.7     0      u_signflip.u_sign0.u_macro/clk                                u_signflip.g_lane[17].lane_q[20]$_DFF_P_/D
    setup  SS      func, bist  bf16             97.8      821.3    13     99.4    0.6     0.0      0      u_signflip.g_lane[29].lane_q[1]$_DFF_P_/CLK                   u_bf16.g_lane[29].norm_sticky$_DFF_P_/D
    setup  SS      func, bist  west_stream      45.0      384.8    12     96.1    3.9     0.0      1      s_axis_tvalid                                                 u_intake.root_en$_DFF_P_/D
    setup  SS      func, bist  east_output      128.3     192.7    5      92.0    8.0     0.0      0      out_ready                                                     u_outbuf.g_gate[0].u_out_gate.u_gate/ENA
    setup  SS      func, bist  south_control    405.7     400.9    8      98.7    1.3     0.0      0      s_axil_awvalid                                                u_ctrl.u_slave.req_addr[13]$_DFFE_PP_/D
    setup  SS      func, bist  south_test       59.5      37.0     1      82.4    17.6    0.0      0      core_rst_n                                                    u_clkrst.u_core_rst_sync.stage[0]$_DFF_P_/D
    setup  SS      func, bist  root_gates       230.2     451.4    6      94.8    5.2     0.0      0      u_clkrst.u_core_rst_sync.stage[1]$_DFF_P_/CLK                 u_clkrst.g_root[4].u_root_icg.u_gate/ENA
    setup  SS      func, bist  lane_gates       128.3     192.7    5      92.0    8.0     0.0      0      out_ready                                                     u_outbuf.g_gate[0].u_out_gate.u_gate/ENA
    setup  SS      func, bist  other_gates      88.6      692.3    19     97.9    2.1     0.0      0      u_intake.issue_data[16]$_DFF_P_/CLK                           u_intake.u_issue_gate_low.u_gate/ENA
    setup  SS      func, bist  synchronizers    59.5      37.0     1      82.4    17.6    0.0      0      core_rst_n                                                    u_clkrst.u_core_rst_sync.stage[0]$_DFF_P_/D
    setup  SS      func, bist  reset_tree       228.2     581.3    8      92.8    7.2     0.0      0      u_clkrst.core_rst$_DFF_P_/CLK                                 u_gather.g_stage[0].g_bank[3].u_queue.u_control_gate.u_gate/ENA
    setup  SS      func, bist  block            17.7      886.4    23     99.7    0.3     0.0      171    u_hadamard.g_stride1[1].crossed_q[0]$_DFF_P_/CLK              u_hadamard.g_stride4[5].middle_q[17]$_DFF_P_/D
    hold   SS      func, bist  codebook_read    231.8     237.0    1      16.0    1.3     82.8     0      u_gather.g_stage[0].g_bank[0].u_ram.u_macro/clk               u_gather.u_window.g_entry[6].g_slot[1].stored[2]$_DFF_P_/D
    hold   SS      func, bist  hadamard_cross   66.1      112.5    3      99.4    0.6     0.0      0      u_hadamard.g_hold[30].first_q[2]$_DFF_P_/CLK                  u_hadamard.g_stride1[31].crossed_q[2]$_DFF_P_/D
    hold   SS      func, bist  hadamard_middle  46.2      95.8     2      98.8    1.2     0.0      5      u_hadamard.g_stride1[6].crossed_q[1]$_DFF_P_/CLK              u_hadamard.g_stride4[2].middle_q[1]$_DFF_P_/D
    hold   SS      func, bist  hadamard_last    41.8      93.5     3      99.4    0.6     0.0      29     u_hadamard.g_stride4[7].middle_q[1]$_DFF_P_/CLK               u_hadamard.g_stride16[31].result_q[1]$_DFF_P_/D
    hold   SS      func, bist  decode_multiply  83.4      126.9    2      99.5    0.5     0.0      0      u_decode.g_group[2].base2[12]$_DFF_P_/CLK                     u_decode.g_group[2].product[3][0]$_DFF_P_/D
    hold   SS      func, bist  decode_add       58.6      100.0    2      99.5    0.5     0.0      3      u_decode.g_group[1].scale_term[1]$_DFF_P_/CLK                 u_decode.g_group[1].g_lane[2].lane_q[1]$_DFF_P_/D
    hold   SS      func, bist  sign_flip        274.8     252.3    2      21.2    1.0     77.8     0      u_signflip.u_sign1.u_macro/clk                                u_signflip.g_lane[23].lane_q[20]$_DFF_P_/D
    hold   SS      func, bist  bf16             57.1      116.7    1      99.0    1.0     0.0      6      u_signflip.g_lane[0].lane_q[20]$_DFF_P_/CLK                   u_bf16.g_lane[0].norm_sign$_DFF_P_/D
    hold   SS      func, bist  west_stream      64.6      126.1    4      93.1    6.9     0.0      1      s_axis_tlast                                                  u_intake.frame_err$_SDFF_PP0_/D
    hold   SS      func, bist  east_output      40.0      91.4     3      95.2    4.8     0.0      2      out_ready                                                     u_outbuf.skid_full$_DFF_P_/D
    hold   SS      func, bist  south_control    83.6      124.6    4      95.0    5.0     0.0      0      s_axil_wdata[20]                                              u_ctrl.u_slave.req_data[20]$_DFFE_PP_/D
    hold   SS      func, bist  south_test       36.5      106.9    2      66.2    33.8    0.0      2      scan_in[1]                                                    u_ctrl.u_slave.req_data[2]$_DFFE_PP_/SI
    hold   SS      func, bist  root_gates       220.9     112.7    1      99.7    0.3     0.0      0      u_bist.root_en$_DFF_P_/CLK                                    u_clkrst.g_root[8].u_root_icg.u_gate/ENA
    hold   SS      func, bist  lane_gates       191.9     95.7     3      91.1    8.9     0.0      0      out_ready                                                     u_outbuf.g_gate[3].u_skid_gate.u_gate/ENA
    hold   SS      func, bist  other_gates      194.1     135.5    1      98.5    1.5     0.0      0      u_outbuf.out_stall$_DFF_P_/CLK                                u_ctrl.u_counters.g_event[2].u_count_icg.u_gate/ENA
    hold   SS      func, bist  synchronizers    62.9      108.1    1      96.6    3.4     0.0      1      u_clkrst.u_core_rst_sync.stage[0]$_DFF_P_/CLK                 u_clkrst.u_core_rst_sync.stage[1]$_DFF_P_/D
    hold   SS      func, bist  reset_tree       82.0      148.3    2      97.5    2.5     0.0      0      u_clkrst.core_rst$_DFF_P_/CLK                                 u_gather.g_stage[1].g_bank[1].u_queue.return_valid$_DFF_P_/D
    hold   SS      func        block            34.8      101.0    1      95.0    5.0     0.0      4025   u_intake.out_set$_DFFE_PP_/CLK                                u_gather.g_stage[1].g_bank[3].u_queue.g_slot[5].set_q$_DFF_P_/D
    hold   SS      bist        block            34.8      101.0    1      95.0    5.0     0.0      4022   u_intake.out_set$_DFFE_PP_/CLK                                u_gather.g_stage[1].g_bank[3].u_queue.g_slot[5].set_q$_DFF_P_/D
    hold   FF      func, bist  codebook_read    206.3     219.8    1      9.4     1.3     89.3     0      u_gather.g_stage[0].g_bank[0].u_ram.u_macro/clk               u_gather.u_window.g_entry[3].g_slot[0].stored[8]$_DFF_P_/D
    hold   FF      func, bist  hadamard_cross   30.8      61.4     3      98.7    1.3     0.0      15     u_hadamard.g_hold[30].first_q[2]$_DFF_P_/CLK                  u_hadamard.g_stride1[31].crossed_q[2]$_DFF_P_/D
    hold   FF      func, bist  hadamard_middle  24.4      53.6     2      97.8    2.2     0.0      24     u_hadamard.g_stride1[6].crossed_q[1]$_DFF_P_/CLK              u_hadamard.g_stride4[2].middle_q[1]$_DFF_P_/D
    hold   FF      func, bist  hadamard_last    22.6      54.3     3      98.7    1.3     0.0      48     u_hadamard.g_stride4[7].middle_q[1]$_DFF_P_/CLK               u_hadamard.g_stride16[31].result_q[1]$_DFF_P_/D
    hold   FF      func, bist  decode_multiply  37.7      66.3     2      98.9    1.1     0.0      1      u_decode.g_group[2].base2[12]$_DFF_P_/CLK                     u_decode.g_group[2].product[3][0]$_DFF_P_/D
    hold   FF      func, bist  decode_add       23.1      58.0     1      99.5    0.5     0.0      223    u_decode.g_group[2].element[7][0]$_DFF_P_/CLK                 u_decode.g_group[2].g_lane[7].lane_q[8]$_DFF_P_/D
    hold   FF      func, bist  sign_flip        230.0     225.7    2      11.9    1.2     86.9     0      u_signflip.u_sign1.u_macro/clk                                u_signflip.g_lane[23].lane_q[20]$_DFF_P_/D
    hold   FF      func, bist  bf16             23.2      56.6     1      97.8    2.2     0.0      163    u_signflip.g_lane[0].lane_q[20]$_DFF_P_/CLK                   u_bf16.g_lane[0].norm_sign$_DFF_P_/D
    hold   FF      func, bist  west_stream      30.0      62.7     4      91.7    8.3     0.0      3      s_axis_tlast                                                  u_intake.frame_err$_SDFF_PP0_/D
    hold   FF      func, bist  east_output      24.8      48.3     3      92.9    7.1     0.0      4      out_ready                                                     u_outbuf.skid_full$_DFF_P_/D
    hold   FF      func, bist  south_control    36.7      63.5     4      89.7    10.3    0.0      31     s_axil_bready                                                 u_ctrl.u_slave.s_axil_bvalid$_DFFE_PP_/D
    hold   FF      func, bist  south_test       13.6      52.4     2      62.8    37.2    0.0      16     scan_in[1]                                                    u_ctrl.u_slave.req_data[2]$_DFFE_PP_/SI
    hold   FF      func, bist  root_gates       102.0     53.0     1      99.3    0.7     0.0      0      u_bist.root_en$_DFF_P_/CLK                                    u_clkrst.g_root[8].u_root_icg.u_gate/ENA
    hold   FF      func, bist  lane_gates       99.2      54.2     3      86.1    13.9    0.0      0      out_ready                                                     u_outbuf.g_gate[3].u_skid_gate.u_gate/ENA
    hold   FF      func, bist  other_gates      81.2      62.5     1      96.5    3.5     0.0      0      u_outbuf.out_stall$_DFF_P_/CLK                                u_ctrl.u_counters.g_event[2].u_count_icg.u_gate/ENA
    hold   FF      func, bist  synchronizers    28.4      52.4     1      92.8    7.2     0.0      2      u_clkrst.u_core_rst_sync.stage[0]$_DFF_P_/CLK                 u_clkrst.u_core_rst_sync.stage[1]$_DFF_P_/D
    hold   FF      func, bist  reset_tree       28.6      73.6     2      94.6    5.4     0.0      5      u_clkrst.core_rst$_DFF_P_/CLK                                 u_gather.g_stage[1].g_bank[1].u_queue.return_valid$_DFF_P_/D
    hold   FF      func        block            12.4      107.4    3      95.0    5.0     0.0      16259  u_gather.g_stage[1].g_bank[2].u_ram.test_addr[7]$_DFF_P_/CLK  u_gather.g_stage[1].g_bank[2].u_ram.u_macro/addr_in[7]
    hold   FF      bist        block            12.4      107.4    3      95.0    5.0     0.0      16117  u_gather.g_stage[1].g_bank[2].u_ram.test_addr[7]$_DFF_P_/CLK  u_gather.g_stage[1].g_bank[2].u_ram.u_macro/addr_in[7]

The worst path of the block, in the Hadamard's middle stage, from
``build/paths/func_SS.rpt`` (the clock tree and 20 of the 23 cells left
out):

::

                    31.4    1.8  369.3 ^ u_hadamard.g_stride1[1].crossed_q[0]$_DFF_P_/CLK (SDFHx4_ASAP7_75t_SL)
         4    2.9   20.4   49.5  418.8 ^ u_hadamard.g_stride1[1].crossed_q[0]$_DFF_P_/QN (SDFHx4_ASAP7_75t_SL)
         1    1.7   57.5   50.9  625.3 v _066509_/CON (FAx1_ASAP7_75t_R)
         1    0.6   58.2   44.1  669.3 ^ _066511_/CON (FAx1_ASAP7_75t_R)
         1    0.5   45.9   36.6 1255.6 ^ _086039_/SN (FAx1_ASAP7_75t_SL)
                                1255.7   data arrival time
                    31.0    1.0 1311.1 ^ u_hadamard.g_stride4[5].middle_q[17]$_DFF_P_/CLK (SDFHx2_ASAP7_75t_R)
                          -30.0 1281.1   clock uncertainty
                           28.2 1309.3   clock reconvergence pessimism
                          -35.9 1273.4   library setup time
                                  17.7   slack (MET)

What limits the block
---------------------

The Hadamard limits the block. Its three stages are the three worst classes
(17.7, 20.0 and 27.2 ps) and hold 165 of the 171 end points within 30 ps of
the block's worst slack. Each stage adds twice in one cycle through ripple
chains of full adders, 23 to 26 cells deep, with over 99% of the data path in
cell delay, loads under 3.5 fF and a fan-out of at most 4, so neither the
long strides' wires nor the macros set the limit. The codebook read has
410.8 ps to spare. After the reconvergence credit the clock costs these paths
another 30 to 47 ps, by which the capture clock arrives ahead of the launch
clock. If setup had to gain 30 ps, we would first move the full adders of
the three stages' carry chains to SLVT. The middle-stage path holds 5 RVT and
10 LVT full adders and the last stage's 13 LVT ones, and the kit's SS tables
give 46.3 ps (RVT), 37.2 ps (LVT) and 31.4 ps (SLVT) from CI to CON at 40 ps
slew and 1.44 fF, which is well over 30 ps on each path. SLVT is at 6.97% of
the cells against its limit of 32%. Each LVT full adder moved adds about
9 nW of leakage at TT, against the 1.49 mW that the partial-load ratio of
route-4 (14.22 of 29.93 mW) can still take. The RTL, the latency of 17
cycles and the floorplan stay as they are.

The same 30 ps would also take in five decode adds (36.1 ps) and the path
from ``s_axis_tvalid`` to the intake's ``root_en`` (45.0 ps). Letting each
lane group's stage gates share more of their clock branch would give back
part of the skew. Pipelining the butterfly further is an RTL change and
costs a cycle for each stage that is split.

Not checked
-----------

- Setup at FF and TT, and the shift mode, are not reported here.
- The macros have typical-only views with a 10% derate, so the
  ``codebook_read`` and ``sign_flip`` rows are estimates.
- Those two rows hold only the paths through the macro's read. Other paths
  end at the same registers and are worse: the sign-off run reports 377.6 ps
  of setup slack at the codebook row's end point and 209.1 ps at the sign
  flip's.
- The SS and FF parasitics of the sign-off run are one extraction, so the
  FF rows differ from the SS rows by the cells alone.
- The gain of an SLVT carry chain is estimated from the kit's tables and was
  not run. Faster cells would also shorten the stages' short paths, which
  have 22.6 to 30.8 ps of hold slack at FF.
- The block's worst hold at FF (12.4 ps) is a BIST address into a codebook
  bank, which lies in no class but ``block``.
