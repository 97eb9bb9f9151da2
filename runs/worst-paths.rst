Worst paths by timing class
===========================

The run records give the worst slack of each check but not the paths behind
it. This record names the worst path of each timing class on release 2.0's
final layout, the 1.0 GHz part of release 3.0, as make rebuilds it (DEF
sha256 3ed861f3..., the layout of runs gates-2 and release-2.0). Run
paths-2.0 took the parasitics from a timing-only sign-off run of that
layout at commit d29339e and then ran ``make report-paths``. It covers setup
at SS in func and bist, and hold at SS and at FF in both modes. The table
replaces release 1.0's, whose layout and tree release 2.0 replaced, and it
is the starting point of the 1.1 GHz grade's budgets in the specification.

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
can't open the router's database, and it is the layout that sign-off timed.
``scripts/worst_paths.py`` joins the sessions into the table below. With
``PLACED=1`` the script reads a placed DEF instead, with wires estimated
from placement and ideal clocks; the grade's trial used it.

The block's worst setup and hold slacks at SS equal gates-2's sign-off
figures (setup 14.1 ps, hold 39.2 ps). At FF the table's worst hold is
15.6 ps against sign-off's 14.4 ps; the cause of that 1.2 ps was not
looked into.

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
  and ``result_q`` (strides 8 and 16).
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

Func and bist give the same path in every class, except the hold paths of
the macro gates, which bist takes from the memory test's registers, and the
hold ``near`` counts of the whole block, because bist holds the memory
wrappers' ``test_sel`` constant. The table is ``build/paths/worst_paths.txt``
as ``make report-paths`` wrote it.

::

    check  corner  mode        class            slack ps  data ps  depth  cell %  wire %  macro %  near   start                                                         end
    setup  SS      func, bist  codebook_read    453.4     464.9    2      22.0    26.5    51.6     0      u_gather.g_stage[1].g_bank[3].u_ram.u_macro/clk               u_gather.u_window.g_entry[5].g_slot[5].stored[3]$_DFF_P_/D
    setup  SS      func, bist  hadamard_cross   21.4      871.6    23     99.6    0.4     0.0      44     u_decode.g_group[0].g_lane[1].lane_q[1]$_DFF_P_/CLK           u_hadamard.g_stride1[1].crossed_q[15]$_DFF_P_/D
    setup  SS      func, bist  hadamard_middle  21.8      888.2    24     99.7    0.3     0.0      37     u_hadamard.g_stride1[28].crossed_q[0]$_DFF_P_/CLK             u_hadamard.g_stride4[26].middle_q[17]$_DFF_P_/D
    setup  SS      func, bist  hadamard_last    14.1      893.1    25     99.7    0.3     0.0      60     u_hadamard.g_stride4[7].middle_q[0]$_DFF_P_/CLK               u_hadamard.g_stride16[23].result_q[19]$_DFF_P_/D
    setup  SS      func, bist  decode_multiply  97.2      812.8    15     99.7    0.3     0.0      0      u_decode.g_group[1].base2[29]$_DFF_P_/CLK                     u_decode.g_group[1].product[7][10]$_DFF_P_/D
    setup  SS      func, bist  decode_add       40.6      878.5    21     99.7    0.3     0.0      1      u_decode.g_group[3].product[4][0]$_DFF_P_/CLK                 u_decode.g_group[3].g_lane[4].lane_q[14]$_DFF_P_/D
    setup  SS      func, bist  sign_flip        306.3     604.2    4      58.0    2.3     39.7     0      u_signflip.u_sign0.u_macro/clk                                u_signflip.g_lane[11].lane_q[20]$_DFF_P_/D
    setup  SS      func, bist  bf16             75.8      838.3    13     99.4    0.6     0.0      0      u_signflip.g_lane[21].lane_q[1]$_DFF_P_/CLK                   u_bf16.g_lane[21].norm_sticky$_DFF_P_/D
    setup  SS      func, bist  west_stream      57.7      385.4    12     93.9    6.1     0.0      0      s_axis_tvalid                                                 u_intake.root_en$_DFF_P_/D
    setup  SS      func, bist  east_output      151.3     162.9    4      90.3    9.7     0.0      0      out_ready                                                     u_outbuf.g_gate[1].u_skid_gate.u_gate/ENA
    setup  SS      func, bist  south_control    383.6     440.8    10     96.9    3.1     0.0      0      s_axil_awvalid                                                u_ctrl.u_slave.state[1]$_DFFE_PP_/D
    setup  SS      func, bist  south_test       56.0      35.3     1      88.2    11.8    0.0      0      bist_run                                                      u_bist.u_run_sync.stage[0]$_DFF_P_/D
    setup  SS      func, bist  root_gates       210.3     417.2    6      95.7    4.3     0.0      0      u_clkrst.u_core_rst_sync.stage[1]$_DFF_P_/CLK                 u_clkrst.g_root[1].u_root_icg.u_gate/ENA
    setup  SS      func, bist  lane_gates       151.3     162.9    4      90.3    9.7     0.0      0      out_ready                                                     u_outbuf.g_gate[1].u_skid_gate.u_gate/ENA
    setup  SS      func, bist  other_gates      108.6     681.8    16     98.3    1.7     0.0      0      u_intake.issue_data[0]$_DFF_P_/CLK                            u_gather.g_stage[0].g_bank[2].u_queue.g_slot[2].u_gate.u_gate/ENA
    setup  SS      func, bist  macro_gates      70.3      699.5    18     96.6    3.4     0.0      0      u_intake.issue_data[0]$_DFF_P_/CLK                            u_intake.u_fifo_high.u_read_gate.u_gate/ENA
    setup  SS      func, bist  synchronizers    56.0      35.3     1      88.2    11.8    0.0      0      bist_run                                                      u_bist.u_run_sync.stage[0]$_DFF_P_/D
    setup  SS      func, bist  reset_tree       202.4     707.6    10     95.6    4.4     0.0      0      u_clkrst.core_rst$_DFF_P_/CLK                                 u_bist.element[2]$_DFFE_PP_/D
    setup  SS      func, bist  block            14.1      893.1    25     99.7    0.3     0.0      142    u_hadamard.g_stride4[7].middle_q[0]$_DFF_P_/CLK               u_hadamard.g_stride16[23].result_q[19]$_DFF_P_/D
    hold   SS      func, bist  codebook_read    184.2     238.0    1      15.6    2.0     82.4     0      u_gather.g_stage[0].g_bank[1].u_ram.u_macro/clk               u_gather.u_window.g_entry[7].g_slot[1].stored[23]$_DFF_P_/D
    hold   SS      func, bist  hadamard_cross   80.1      128.6    3      98.8    1.2     0.0      0      u_hadamard.g_hold[24].first_q[2]$_DFF_P_/CLK                  u_hadamard.g_stride1[25].crossed_q[2]$_DFF_P_/D
    hold   SS      func, bist  hadamard_middle  53.4      110.8    3      98.7    1.3     0.0      15     u_hadamard.g_stride1[1].crossed_q[2]$_DFF_P_/CLK              u_hadamard.g_stride4[7].middle_q[2]$_DFF_P_/D
    hold   SS      func, bist  hadamard_last    52.5      99.1     3      99.5    0.5     0.0      17     u_hadamard.g_stride4[18].middle_q[1]$_DFF_P_/CLK              u_hadamard.g_stride16[10].result_q[1]$_DFF_P_/D
    hold   SS      func, bist  decode_multiply  101.9     139.9    2      94.5    5.5     0.0      0      u_decode.g_group[3].base2[20]$_DFF_P_/CLK                     u_decode.g_group[3].product[5][0]$_DFF_P_/D
    hold   SS      func, bist  decode_add       62.8      110.4    1      99.7    0.3     0.0      4      u_decode.g_group[1].element[3][1]$_DFF_P_/CLK                 u_decode.g_group[1].g_lane[3].lane_q[9]$_DFF_P_/D
    hold   SS      func, bist  sign_flip        208.9     255.9    2      21.5    1.8     76.7     0      u_signflip.u_sign1.u_macro/clk                                u_signflip.g_lane[7].lane_q[20]$_DFF_P_/D
    hold   SS      func, bist  bf16             56.8      104.3    1      99.9    0.1     0.0      16     u_bf16.g_lane[29].norm_sign$_DFF_P_/CLK                       u_bf16.g_lane[29].pack_q[15]$_DFF_P_/D
    hold   SS      func, bist  west_stream      51.4      164.7    5      93.3    6.7     0.0      16     s_axis_tlast                                                  u_intake.ir_last$_DFF_P_/D
    hold   SS      func, bist  east_output      45.9      106.2    3      93.7    6.3     0.0      3      out_ready                                                     u_outbuf.beat_out$_DFF_P_/D
    hold   SS      func, bist  south_control    88.4      120.5    3      97.7    2.3     0.0      0      s_axil_wvalid                                                 u_ctrl.u_slave.s_axil_awready$_SDFF_PP0_/D
    hold   SS      func, bist  south_test       41.7      117.4    2      76.2    23.8    0.0      6      scan_in[2]                                                    u_ctrl.u_slave.req_data[19]$_DFFE_PP_/SI
    hold   SS      func, bist  root_gates       228.1     120.9    1      98.5    1.5     0.0      0      u_bist.root_en$_DFF_P_/CLK                                    u_clkrst.g_root[8].u_root_icg.u_gate/ENA
    hold   SS      func, bist  lane_gates       203.1     103.8    3      91.1    8.9     0.0      0      out_ready                                                     u_outbuf.g_gate[3].u_out_gate.u_gate/ENA
    hold   SS      func, bist  other_gates      163.8     98.0     3      87.3    12.7    0.0      0      s_axis_tvalid                                                 u_intake.u_ir_gate_high.u_gate/ENA
    hold   SS      func        macro_gates      209.7     136.9    2      99.4    0.6     0.0      0      u_gather.g_stage[0].g_bank[3].u_ram.test_ce$_DFF_P_/CLK       u_gather.g_stage[0].g_bank[3].u_ram.u_macro_gate.u_gate/ENA
    hold   SS      bist        macro_gates      210.5     145.5    2      99.4    0.6     0.0      0      u_intake.u_fifo_low.test_ren$_DFF_P_/CLK                      u_intake.u_fifo_low.u_read_gate.u_gate/ENA
    hold   SS      func, bist  synchronizers    91.6      104.4    1      99.9    0.1     0.0      0      u_clkrst.u_cfg_rst_sync.stage[0]$_DFF_P_/CLK                  u_clkrst.u_cfg_rst_sync.stage[1]$_DFF_P_/D
    hold   SS      func, bist  reset_tree       47.0      78.8     0      99.5    0.5     0.0      3      u_clkrst.u_core_rst_sync.stage[1]$_DFF_P_/CLK                 u_clkrst.core_rst$_DFF_P_/D
    hold   SS      func        block            39.2      109.2    1      99.8    0.2     0.0      5793   u_gather.u_window.g_entry[3].g_slot[0].stored[1]$_DFF_P_/CLK  u_decode.g_group[0].base1[1]$_DFF_P_/D
    hold   SS      bist        block            39.2      109.2    1      99.8    0.2     0.0      5790   u_gather.u_window.g_entry[3].g_slot[0].stored[1]$_DFF_P_/CLK  u_decode.g_group[0].base1[1]$_DFF_P_/D
    hold   FF      func, bist  codebook_read    182.7     222.1    1      9.3     2.4     88.3     0      u_gather.g_stage[0].g_bank[1].u_ram.u_macro/clk               u_gather.u_window.g_entry[7].g_slot[1].stored[23]$_DFF_P_/D
    hold   FF      func, bist  hadamard_cross   37.7      69.3     3      97.5    2.5     0.0      24     u_hadamard.g_hold[24].first_q[2]$_DFF_P_/CLK                  u_hadamard.g_stride1[25].crossed_q[2]$_DFF_P_/D
    hold   FF      func, bist  hadamard_middle  24.2      59.0     2      99.1    0.9     0.0      115    u_hadamard.g_stride1[2].crossed_q[1]$_DFF_P_/CLK              u_hadamard.g_stride4[2].middle_q[1]$_DFF_P_/D
    hold   FF      func, bist  hadamard_last    27.9      59.8     4      98.8    1.2     0.0      69     u_hadamard.g_stride4[23].middle_q[0]$_DFF_P_/CLK              u_hadamard.g_stride16[23].result_q[1]$_DFF_P_/D
    hold   FF      func, bist  decode_multiply  46.4      76.3     2      97.1    2.9     0.0      0      u_decode.g_group[2].base2[16]$_DFF_P_/CLK                     u_decode.g_group[2].product[4][0]$_DFF_P_/D
    hold   FF      func, bist  decode_add       26.7      54.6     1      99.3    0.7     0.0      201    u_decode.g_group[1].element[3][1]$_DFF_P_/CLK                 u_decode.g_group[1].g_lane[3].lane_q[9]$_DFF_P_/D
    hold   FF      func, bist  sign_flip        192.5     225.0    2      12.0    0.8     87.2     0      u_signflip.u_sign1.u_macro/clk                                u_signflip.g_lane[23].lane_q[20]$_DFF_P_/D
    hold   FF      func, bist  bf16             21.3      56.5     1      99.0    1.0     0.0      242    u_signflip.g_lane[16].lane_q[20]$_DFF_P_/CLK                  u_bf16.g_lane[16].norm_sign$_DFF_P_/D
    hold   FF      func, bist  west_stream      21.3      73.0     4      96.7    3.3     0.0      134    s_axis_tdata[30]                                              u_intake.ir_data[30]$_DFF_P_/D
    hold   FF      func, bist  east_output      22.2      55.4     3      89.4    10.6    0.0      4      out_ready                                                     u_outbuf.beat_out$_DFF_P_/D
    hold   FF      func, bist  south_control    39.1      57.4     4      96.4    3.6     0.0      16     s_axil_araddr[8]                                              u_ctrl.u_slave.req_addr[8]$_DFFE_PP_/D
    hold   FF      func, bist  south_test       16.3      59.9     2      72.3    27.7    0.0      17     scan_in[2]                                                    u_ctrl.u_slave.req_data[19]$_DFFE_PP_/SI
    hold   FF      func, bist  root_gates       97.5      56.9     1      96.8    3.2     0.0      0      u_bist.root_en$_DFF_P_/CLK                                    u_clkrst.g_root[8].u_root_icg.u_gate/ENA
    hold   FF      func, bist  lane_gates       102.7     57.9     3      85.5    14.5    0.0      0      out_ready                                                     u_outbuf.g_gate[3].u_out_gate.u_gate/ENA
    hold   FF      func, bist  other_gates      81.7      52.2     3      83.9    16.1    0.0      0      s_axis_tvalid                                                 u_intake.u_ir_gate_high.u_gate/ENA
    hold   FF      func        macro_gates      99.7      64.9     2      98.7    1.3     0.0      0      u_gather.g_stage[0].g_bank[3].u_ram.test_ce$_DFF_P_/CLK       u_gather.g_stage[0].g_bank[3].u_ram.u_macro_gate.u_gate/ENA
    hold   FF      bist        macro_gates      99.8      70.6     2      98.5    1.5     0.0      0      u_intake.u_fifo_low.test_ren$_DFF_P_/CLK                      u_intake.u_fifo_low.u_read_gate.u_gate/ENA
    hold   FF      func, bist  synchronizers    42.4      51.8     1      99.8    0.2     0.0      1      u_clkrst.u_cfg_rst_sync.stage[0]$_DFF_P_/CLK                  u_clkrst.u_cfg_rst_sync.stage[1]$_DFF_P_/D
    hold   FF      func, bist  reset_tree       17.9      39.6     0      99.8    0.2     0.0      9      u_clkrst.u_cfg_rst_sync.stage[1]$_DFF_P_/CLK                  u_ctrl.u_slave.s_axil_rresp[1]$_DFFE_PP_/SI
    hold   FF      func        block            15.6      43.5     0      97.7    2.3     0.0      16830  u_decode.g_group[0].base2[12]$_DFF_P_/CLK                     u_decode.g_group[2].product[7][2]$_DFF_P_/SI
    hold   FF      bist        block            15.6      43.5     0      97.7    2.3     0.0      16700  u_decode.g_group[0].base2[12]$_DFF_P_/CLK                     u_decode.g_group[2].product[7][2]$_DFF_P_/SI

The worst path of the block, in the Hadamard's last stage, from
``build/paths/func_SS.rpt`` (the clock tree and 14 of the 25 cells left
out):

::

                    33.6    3.5  387.1 ^ u_hadamard.g_stride4[7].middle_q[0]$_DFF_P_/CLK (SDFHx4_ASAP7_75t_L)
         4    3.2   23.1   62.1  449.3 ^ u_hadamard.g_stride4[7].middle_q[0]$_DFF_P_/QN (SDFHx4_ASAP7_75t_L)
         1    1.7   70.3   43.3  588.7 ^ _066957_/CON (FAx1_ASAP7_75t_L)
         1    1.8   58.4   50.2  638.8 v _066959_/CON (FAx1_ASAP7_75t_R)
         1    1.9   80.4   46.6  685.4 ^ _066961_/CON (FAx1_ASAP7_75t_L)
         1    1.5   50.3   34.7  720.1 v _066962_/CON (FAx1_ASAP7_75t_L)
         2    1.6   73.1   37.5  929.8 ^ _066973_/CON (FAx1_ASAP7_75t_L)
         1    1.6   19.2   40.4  970.2 ^ _066975_/Y (MAJx2_ASAP7_75t_L)
         2    1.6   19.1   43.3 1039.8 v _066979_/Y (MAJx2_ASAP7_75t_L)
         2    1.2   17.4   38.5 1182.7 ^ _066987_/Y (MAJx2_ASAP7_75t_L)

What limits the block
---------------------

The Hadamard limits the block, as it did in release 1.0. Its three stages
are the three worst classes (14.1, 21.4 and 21.8 ps) and hold 141 of the 142
end points within 30 ps of the block's worst slack. Each stage adds twice in
one cycle through ripple chains of full adders, 23 to 25 cells deep, with
over 99% of the data path in cell delay, so neither the long strides' wires
nor the macros set the limit. The worst path holds 12 full adders and 6
majority gates, all LVT but one RVT adder. Its capture clock arrives 71.6 ps
ahead of its launch clock, of which the reconvergence credit gives back
34.8 ps. Next come decode's adds (40.6 ps), the west stream into the
intake's root enable (57.7 ps) and ``bist_run`` into its synchronizer
(56.0 ps). The macro gates' enables have 70.3 ps, the codebook read 453.4 ps.

For the 1.1 GHz grade every register path loses 91 ps. The specification
gives what each class must gain from this table and the Vt plan that gains
it. The grade's own table is in the release 3.0 record.

Not checked
-----------

- Setup at FF and TT, and the shift mode, are not reported here.
- The macros have typical-only views with a 10% derate, so the
  ``codebook_read`` and ``sign_flip`` rows are estimates.
- Those two rows hold only the paths through the macro's read. Other paths
  end at the same registers and can be worse.
- The SS and FF parasitics of the sign-off run are one extraction, so the
  FF rows differ from the SS rows by the cells alone.
