Run 13: the 1.0 clock tree measured
===================================

No stage of the flow ran. ``scripts/clock_report.tcl`` read run 12's routed database (commit
c52dc48), the slow, fast and typical parasitics of its views, and the activity and report of its
sign-off run, from a folder whose ``build/rse`` and ``build/signoff/rse`` were run 12's own::

    openroad -no_init -threads 4 -exit scripts/clock_report.tcl

It took 1 min 49 s at four threads. Its insertion delay and skew agree with sign-off's figures for
run 12 (3.011 and 0.817 ns at slow) within 0.001 ns::

    clock clk slow: 8478 registers, latency mean 3.010 min 2.698 max 3.516 ns, skew 0.818 ns
    clock clk fast: 8478 registers, latency mean 1.325 min 1.208 max 1.561 ns, skew 0.353 ns
    clock report: clk splits first at the output of wire13782 (level 0) into 2 branches, at 0.498 ns slow; below it, mean 2.512 ns, latest 3.018 ns
    clock report: sign-off's clock power 22.91 mW of 52.77 mW

The script stops with exit status 1 and a message when a file or figure can't be read. It was
seen to fail on a folder without the activity file and on a copy of the report without its clock
power figure::

    clock report: cannot read build/signoff/rse/activity/activity.tcl
    clock report: no clock_power_mw in build/signoff/rse/report.json

.. image:: img/run13_clock_tree_1_0.png
   :width: 100%

The picture draws a line from each driver of the ``clk`` tree to each of its loads, coloured by
the level of the load, over the rows (grey) and the SRAMs (blue). Clock gates are black squares,
the SRAM branch is magenta and the ``cfg_clk`` tree brown. It is drawn by ``make clock-picture
DB=build/rse/final.odb PNG=runs/img/run13_clock_tree_1_0.png`` on run 12's build.

Cells and wire by level
-----------------------

A cell's level is the number of buffers and gates between the ``clk`` pin and its input, so the
first buffer is at level 0 and a register at level 22 has 22 stages above it. A net has the level
of the cells that it drives. Wire is the routed length of each net, the sum of the centrelines of
its segments as decoded from the database's wire (vias add nothing). Dummy loads are the tree
builder's buffers and inverters with a floating output.

Register tree of ``clk``:

=====  ======  =====  =====  ===========  =========  ====  =========
Level  buf_16  buf_4  Gates  Dummy loads  Registers  Nets  Wire (um)
=====  ======  =====  =====  ===========  =========  ====  =========
    0       1      0      0            0          0     1      1,112
    1       2      0      0            0          0     1        868
    2       3      0      0            0          0     2        104
    3       3      0      0            0          0     3        256
    4       3      0      0            0          0     3        271
    5       3      0      0            0          0     3        434
    6       4      0      0            0          0     3      1,438
    7       4      1      0            0          0     4        496
    8       5      0      1            0          0     5        283
    9       8      0      0            0          0     6      1,168
   10      10      0      1            0          0     8      1,190
   11      12      1      2            0          0    11      2,248
   12      18      2      3            0          0    15      2,131
   13      25      1      3            0          0    23      4,331
   14      41      0      9            0          0    29      4,648
   15      69      0     14            0          0    50      6,873
   16     147      0      8            0          0    83     10,848
   17     335      3      4           13         85   155     21,451
   18     438      1      8          106        802   342     37,407
   19     442      1      3          153       1494   447     49,792
   20     419     13      0          130       1509   446     66,567
   21     489      8      0           85       1331   432     71,752
   22     148     11      0          147       2493   497     61,684
   23      16      2      0           20        682   159     17,744
   24       0      0      0            0         82    18      1,475
  all    2645     44     56          654       8478  2746    366,572
=====  ======  =====  =====  ===========  =========  ====  =========

Every buffer of the register tree is a ``sg13g2_buf_16`` except 44 ``sg13g2_buf_4``: the 38
buffers that run 12 put beside far registers and 6 ahead of clock gates. Three of the
``sg13g2_buf_16`` drive nothing (``clkbuf_4_5_0_u_centroid.g_slot[2].u_slot.sum_clock``,
``clkbuf_4_5__f_u_centroid.g_slot[3].u_slot.sum_clock`` and
``clkbuf_5_22_0_u_centroid.g_slot[3].u_holding.hold_clock``, all at level 22). The port net also
holds one antenna diode.

SRAM branch, five chains from the ``clk`` pin to the nine SRAM clock pins:

=====  =====  =====  ===============  ====  =========
Level  buf_8  buf_2  SRAM clock pins  Nets  Wire (um)
=====  =====  =====  ===============  ====  =========
    0      5      0                0     0          0
    1      5      0                0     5        921
    2      5      0                0     5        921
    3      5      0                0     5        920
    4      5      0                0     5        911
    5      5      0                0     5        928
    6      5      0                0     5        918
    7      3      2                0     5        559
    8      2      3                0     5        389
    9      2      3                0     5        392
   10      2      3                0     5        388
   11      1      4                0     5        217
   12      0      5                0     5         41
   13      0      3                4     5        127
   14      0      2                2     3         76
   15      0      0                3     2         75
  all     45     25                9    70      7,781
=====  =====  =====  ===============  ====  =========

By the names that the steps give them, the register tree holds 1,714 ``clkbuf_`` and 855
``clkbuf_leaf_`` buffers of the H-trees, 72 ``delaybuf_`` delay buffers of the tree builder
(0.107 ns each on average at slow), 38 ``clkbuf_far_``, 6 ``clock_gate_delay_``, one
``clkbuf_regs_`` and three buffers of repair (``wire13782``, ``wire13784``, ``max_length13783``).
The ``cfg_clk`` tree is small: 34 stages, 3 dummy loads, 83 registers and 2,104 um of wire.

Clock gates
-----------

Each of the 56 gates (``sg13g2_slgcp_1``) with the registers below it. Width and height are those
of the box round the registers' centres, and the farthest distance is Manhattan, from the gate to
a register. The gate clock is the arrival at the gate's clock pin, and the mean is that of its
registers, both at slow. The ``.u_cell`` at the end of each name is left out.

=====================================================  =====  =============  =========  ==========  ===========  =============  ===============  =========
Gate                                                   Level  Location (um)  Registers  Width (um)  Height (um)  Farthest (um)  Gate clock (ns)  Mean (ns)
=====================================================  =====  =============  =========  ==========  ===========  =============  ===============  =========
(ungated, from the clk pin)                                -  (0, 686)            1726        2555         1293           2684                       2.909
``u_centroid.g_slot[0].u_holding.u_hold_gate``            14  (773, 1128)          136        1152          571            859            2.098      3.160
``u_centroid.g_slot[0].u_slot.u_open_gate``               16  (558, 1280)           56         760          268            511            2.266      3.018
``u_centroid.g_slot[0].u_slot.u_staged_gate``             15  (546, 1283)           44         764          284            507            2.289      3.053
``u_centroid.g_slot[0].u_slot.u_sum_gate``                18  (1242, 1087)          80         192          495            333            2.596      3.325
``u_centroid.g_slot[1].u_holding.u_hold_gate``            14  (822, 1075)          136        1171          571            864            2.098      3.149
``u_centroid.g_slot[1].u_slot.u_open_gate``               16  (577, 1249)           56         718          223            464            2.266      3.010
``u_centroid.g_slot[1].u_slot.u_staged_gate``             15  (557, 1246)           44         716          223            465            2.284      3.045
``u_centroid.g_slot[1].u_slot.u_sum_gate``                17  (1265, 1038)          80         287          541            410            2.400      3.221
``u_centroid.g_slot[2].u_holding.u_hold_gate``            14  (807, 1075)          136        1147          605            877            2.098      3.158
``u_centroid.g_slot[2].u_slot.u_open_gate``               15  (530, 1257)           56         622          231            428            2.283      3.012
``u_centroid.g_slot[2].u_slot.u_staged_gate``             15  (514, 1238)           44         622          234            450            2.284      3.026
``u_centroid.g_slot[2].u_slot.u_sum_gate``                17  (1120, 1072)          80         516          616            568            2.399      3.228
``u_centroid.g_slot[3].u_holding.u_hold_gate``            15  (753, 1125)          136        1150          582            852            2.250      3.309
``u_centroid.g_slot[3].u_slot.u_open_gate``               16  (559, 1291)           56         750          268            509            2.389      3.151
``u_centroid.g_slot[3].u_slot.u_staged_gate``             15  (520, 1306)           44         746          272            476            2.290      3.068
``u_centroid.g_slot[3].u_slot.u_sum_gate``                17  (1133, 1057)          80         391          525            399            2.397      3.219
``u_centroid.g_slot[4].u_holding.u_hold_gate``            14  (664, 1132)          136         959          529            734            2.099      3.141
``u_centroid.g_slot[4].u_slot.u_open_gate``               15  (517, 1242)           56         706          268            495            2.290      3.085
``u_centroid.g_slot[4].u_slot.u_staged_gate``             15  (508, 1280)           44         705          280            464            2.283      3.065
``u_centroid.g_slot[4].u_slot.u_sum_gate``                18  (1006, 1106)          80         243          457            329            2.510      3.227
``u_centroid.g_slot[5].u_holding.u_hold_gate``            13  (650, 1196)          136         927          495            710            1.994      3.044
``u_centroid.g_slot[5].u_slot.u_open_gate``               15  (483, 1268)           56         641          302            468            2.289      3.040
``u_centroid.g_slot[5].u_slot.u_staged_gate``             15  (462, 1291)           44         646          302            466            2.290      3.042
``u_centroid.g_slot[5].u_slot.u_sum_gate``                19  (976, 1132)           80         225          389            298            2.697      3.404
``u_centroid.u_arbiter.u_entry_gate``                     15  (671, 1238)           64         584          231            404            2.166      2.976
``u_centroid.u_divider.u_datapath_gate``                  16  (730, 1170)          132         969          352            648            2.369      3.340
``u_cfg_regs.u_access_gate``                              16  (65, 644)             41          40          423            234            2.380      3.004
``u_cfg_regs.u_background_gate``                          18  (504, 1034)           16          32           57             40            2.595      3.062
``u_cfg_regs.u_clamp_gate``                               18  (410, 323)            16          83           38             57            2.481      2.957
``u_cfg_regs.u_coef_a_gate``                              18  (358, 350)            24         147          257            213            2.482      2.976
``u_cfg_regs.u_coef_b_gate``                              18  (353, 361)            24         149          287            227            2.483      2.986
``u_cfg_regs.u_coef_c_gate``                              16  (360, 384)            30         164          302            232            2.380      2.997
``u_cfg_regs.u_coef_d_gate``                              19  (440, 361)            24          97          238            162            2.620      3.115
``u_cfg_regs.u_coef_e_gate``                              19  (432, 372)            24         100          234            162            2.621      3.123
``u_cfg_regs.u_coef_f_gate``                              17  (428, 448)            30          95          200            150            2.503      3.032
``u_cfg_regs.u_frame_gate``                               18  (540, 970)            26         122           83            116            2.596      3.076
``u_cfg_regs.u_rdata_gate``                               16  (44, 728)             32          46          318            179            2.380      2.983
``u_cfg_regs.u_skip_gate``                                18  (544, 973)            16          33           68             51            2.497      2.970
``u_solve.u_datapath_gate``                                8  (472, 644)          1328         805          885            730            1.501      2.903
``u_solve.u_sums.u_held_gate``                            14  (285, 962)           361         439          435            376            2.110      2.985
``u_solve.u_sums.u_running_gate``                         13  (304, 1011)          513         549          537            527            2.021      2.996
``u_warp_stack.g_rank_gate[1].u_gate``                    12  (1796, 452)          239        1605          469           1023            1.951      3.203
``u_warp_stack.g_rank_gate[2].u_gate``                    12  (1870, 440)          186        1524          488            992            1.951      3.248
``u_warp_stack.g_rank_gate[3].u_gate``                    11  (1893, 357)          354        1519          643           1067            1.815      3.159
``u_warp_stack.g_rank_gate[4].u_gate``                    10  (2092, 353)          255        1206          646            912            1.719      2.811
``u_warp_stack.g_rank_gate[5].u_gate``                    12  (2401, 353)          159         660          650            640            1.938      2.864
``u_warp_stack.g_rank_gate[6].u_gate``                    11  (2431, 353)          262         690          650            644            1.827      2.870
``u_warp_stack.g_rank_gate[7].u_gate``                    14  (2700, 497)          130         219          367            262            2.160      2.847
``u_warp_stack.u_loader.g_step_gate[0].u_start_gate``     15  (721, 251)            80         673          378            545            2.318      3.133
``u_warp_stack.u_loader.g_step_gate[0].u_step_gate``      15  (687, 255)            80         636          420            526            2.225      3.042
``u_warp_stack.u_loader.g_step_gate[1].u_start_gate``     15  (711, 244)            80         666          378            522            2.226      3.047
``u_warp_stack.u_loader.g_step_gate[1].u_step_gate``      14  (681, 251)            80         632          420            525            2.091      2.914
``u_warp_stack.u_output.u_head_gate``                     14  (2717, 614)           81         233          155            177            2.247      3.013
``u_warp_stack.u_output.u_out_gate``                      13  (2708, 648)           81         262          110            195            2.132      2.907
``u_warp_stack.u_output.u_tail_gate``                     14  (2703, 610)           81         230          159            180            2.246      3.001
``u_warp_stack.u_valid_gate``                             16  (2550, 565)            7          54            8             33            2.452      2.988
=====================================================  =====  =============  =========  ==========  ===========  =============  ===============  =========

Earliest and latest registers
-----------------------------

Stages from the ``clk`` pin to the registers of minimum and maximum arrival at slow, each arrival
midway between early and late as the flow's clock figures take it. The net column gives the
routed length of the whole net that feeds the cell, and the wire column the delay from the driver
to this cell's input.

Earliest, 2.698 ns:

=====  =========================================================  =========  =============  ================  =========  =========  ============
Level  Cell                                                       Master     Location (um)  Net into it (um)  Wire (ns)  Cell (ns)  Arrival (ns)
=====  =========================================================  =========  =============  ================  =========  =========  ============
    0  ``wire13782``                                              buf_16     (690, 686)                1,112      0.256      0.241         0.498
    1  ``clkbuf_0_clk``                                           buf_16     (1434, 792)                 868      0.043      0.147         0.688
    2  ``delaybuf_64_clk``                                        buf_16     (1432, 799)                  40      0.002      0.099         0.789
    3  ``delaybuf_65_clk``                                        buf_16     (1420, 799)                   2      0.001      0.094         0.885
    4  ``clkbuf_1_1_0_clk``                                       buf_16     (1396, 788)                  25      0.002      0.102         0.989
    5  ``clkbuf_1_1_1_clk``                                       buf_16     (1260, 743)                 170      0.008      0.115         1.111
    6  ``clkbuf_1_1_2_clk``                                       buf_16     (1260, 482)                 603      0.023      0.119         1.254
    7  ``clkbuf_1_1_3_clk``                                       buf_16     (1260, 433)                  56      0.002      0.109         1.366
    8  ``wire13784``                                              buf_16     (1434, 410)                 208      0.010      0.127         1.503
    9  ``clkbuf_leaf_10_clk``                                     buf_16     (2414, 391)               1,007      0.047      0.157         1.707
   10  ``u_warp_stack.g_rank_gate[4].u_gate.u_cell``              slgcp_1    (2092, 353)                 385      0.013      0.222         1.941
   11  ``clkbuf_0_u_warp_stack.g_rank_gate[4].u_gate.gclk``       buf_16     (2092, 327)                  29      0.002      0.159         2.102
   12  ``clkbuf_1_1_0_u_warp_stack.g_rank_gate[4].u_gate.gclk``   buf_16     (2130, 327)                  75      0.002      0.106         2.210
   13  ``clkbuf_1_1_1_u_warp_stack.g_rank_gate[4].u_gate.gclk``   buf_16     (2319, 327)                 198      0.006      0.106         2.322
   14  ``clkbuf_2_3_0_u_warp_stack.g_rank_gate[4].u_gate.gclk``   buf_16     (2426, 335)                 127      0.006      0.109         2.437
   15  ``clkbuf_3_7_0_u_warp_stack.g_rank_gate[4].u_gate.gclk``   buf_16     (2518, 387)                 157      0.007      0.114         2.559
   16  ``clkbuf_4_15_0_u_warp_stack.g_rank_gate[4].u_gate.gclk``  buf_16     (2565, 569)                 263      0.010      0.124         2.693
   17  ``u_warp_stack.u_clip.w4_record[61]$_DFF_P_/CLK``          sdfrbpq_1  (2547, 592)                 250      0.005                    2.698
=====  =========================================================  =========  =============  ================  =========  =========  ============

Latest, 3.516 ns:

=====  =========================================================  =========  =============  ================  =========  =========  ============
Level  Cell                                                       Master     Location (um)  Net into it (um)  Wire (ns)  Cell (ns)  Arrival (ns)
=====  =========================================================  =========  =============  ================  =========  =========  ============
    0  ``wire13782``                                              buf_16     (690, 686)                1,112      0.256      0.241         0.498
    1  ``clkbuf_0_clk``                                           buf_16     (1434, 792)                 868      0.043      0.147         0.688
    2  ``delaybuf_64_clk``                                        buf_16     (1432, 799)                  40      0.002      0.099         0.789
    3  ``delaybuf_65_clk``                                        buf_16     (1420, 799)                   2      0.001      0.094         0.885
    4  ``clkbuf_1_1_0_clk``                                       buf_16     (1396, 788)                  25      0.002      0.102         0.989
    5  ``clkbuf_1_1_1_clk``                                       buf_16     (1260, 743)                 170      0.008      0.115         1.111
    6  ``clkbuf_1_1_2_clk``                                       buf_16     (1260, 482)                 603      0.023      0.119         1.254
    7  ``clkbuf_1_1_3_clk``                                       buf_16     (1260, 433)                  56      0.002      0.109         1.366
    8  ``wire13784``                                              buf_16     (1434, 410)                 208      0.010      0.127         1.503
    9  ``delaybuf_13_clk``                                        buf_16     (1587, 410)               1,007      0.023      0.146         1.672
   10  ``clkbuf_leaf_11_clk``                                     buf_16     (1576, 369)                 352      0.005      0.126         1.803
   11  ``delaybuf_3_clk``                                         buf_16     (1608, 384)                 351      0.005      0.133         1.942
   12  ``u_warp_stack.g_rank_gate[2].u_gate.u_cell``              slgcp_1    (1870, 440)                 611      0.010      0.214         2.165
   13  ``clkbuf_0_u_warp_stack.g_rank_gate[2].u_gate.gclk``       buf_16     (1875, 437)                   9      0.001      0.151         2.317
   14  ``clkbuf_1_1_0_u_warp_stack.g_rank_gate[2].u_gate.gclk``   buf_16     (1911, 433)                  50      0.003      0.109         2.430
   15  ``clkbuf_1_1_1_u_warp_stack.g_rank_gate[2].u_gate.gclk``   buf_16     (2099, 437)                 201      0.010      0.113         2.552
   16  ``clkbuf_1_1_2_u_warp_stack.g_rank_gate[2].u_gate.gclk``   buf_16     (2234, 486)                 194      0.006      0.109         2.667
   17  ``clkbuf_2_2_0_u_warp_stack.g_rank_gate[2].u_gate.gclk``   buf_16     (2272, 452)                  84      0.004      0.107         2.778
   18  ``clkbuf_3_4_0_u_warp_stack.g_rank_gate[2].u_gate.gclk``   buf_16     (2363, 429)                 120      0.007      0.106         2.890
   19  ``clkbuf_3_4_1_u_warp_stack.g_rank_gate[2].u_gate.gclk``   buf_16     (2488, 369)                 192      0.006      0.108         3.005
   20  ``clkbuf_4_9_0_u_warp_stack.g_rank_gate[2].u_gate.gclk``   buf_16     (2453, 406)                 115      0.004      0.116         3.125
   21  ``clkbuf_5_18_0_u_warp_stack.g_rank_gate[2].u_gate.gclk``  buf_16     (2321, 448)                 275      0.009      0.130         3.264
   22  ``clkbuf_far_12``                                          buf_4      (1181, 452)               1,136      0.064      0.188         3.516
   23  ``u_warp_stack.u_clip.w2_frame_last$_DFF_P_/CLK``          sdfrbpq_1  (1190, 448)                  16      0.000                    3.516
=====  =========================================================  =========  =============  ================  =========  =========  ============

The ungated registers come through the six delay buffers that the tree stage's cut left at the
head of their branch (it took out 4 of 10 on run 12). For the ungated register nearest their mean
(2.909 ns)::

    level cell                                                     master               location  wire_um   wire   cell  arrival
        0 wire13782                                                sg13g2_buf_16      (690, 686)   1112.3  0.256  0.241    0.498
        1 delaybuf_70_clk                                          sg13g2_buf_16      (983, 728)    867.8  0.030  0.135    0.663
        2 delaybuf_71_clk                                          sg13g2_buf_16     (1038, 728)     63.8  0.002  0.098    0.764
        3 delaybuf_72_clk                                          sg13g2_buf_16     (1094, 728)     68.7  0.002  0.097    0.863
        4 delaybuf_73_clk                                          sg13g2_buf_16     (1149, 728)     69.1  0.003  0.098    0.964
        5 delaybuf_74_clk                                          sg13g2_buf_16     (1205, 728)     68.3  0.002  0.097    1.063
        6 delaybuf_75_clk                                          sg13g2_buf_16     (1259, 735)     69.0  0.002  0.097    1.162
        7 clkbuf_regs_0_clk                                        sg13g2_buf_16     (1305, 731)     57.1  0.002  0.095    1.259
        ...
       21 clkbuf_leaf_36_clk_regs                                  sg13g2_buf_16      (775, 471)    417.5  0.025  0.132    2.907
       22 u_warp_stack.u_loader.step_origin_x[4]$_DFFE_PP_/CLK     sg13g2_sdfrbpq_1   (761, 471)     98.8  0.002      -    2.909

Clock network power
-------------------

Power is read as sign-off reads it: at the typical corner (1.20 V), with the workload run's
activity on every pin, which the script takes from sign-off's own activity file. The activity is
set before the clocks are defined, because the timer otherwise gives every clock pin the clock's
full rate, gated branches included. The timer puts each net's switching power on its driver. That
power is split by the net's capacitance into the wire, the input pins of tree cells (buffers,
gates, dummy loads) and the registers' clock pins, each as 1/2 C V\ :sup:`2` times the net's
transition density, which is C V\ :sup:`2` f on a net that toggles every cycle of ``clk`` at
120 MHz. Figures in mW, capacitance in pF.

.. list-table::
   :header-rows: 1
   :widths: 20 10 10 10 10 10 10 10 10

   * - Group
     - Internal
     - Switching
     - Total
     - Wire C
     - Cell pin C
     - Register pin C
     - Wire
     - Pins (cells / registers)
   * - Tree buffers (2,689)
     - 13.947
     - 7.403
     - 21.357
     - 53.09
     - 54.29
     - 26.94
     - 2.971
     - 2.975 / 1.457
   * - Clock gates (56)
     - 0.112
     - 0.023
     - 0.135
     - 0.16
     - 1.04
     - 0
     - 0.006
     - 0.018 / 0
   * - Dummy loads (654)
     - 0.935
     - 0
     - 0.935
     - 
     - 
     - 
     - 
     - 
   * - SRAM branch (70)
     - 0.455
     - 0.272
     - 0.728
     - 1.10
     - 0.48
     - 0
     - 0.190
     - 0.082 / 0
   * - ``cfg_clk`` tree
     - 0.054
     - 0.012
     - 0.066
     - 0.26
     - 0.58
     - 0.26
     - 0.002
     - 0.009 / 0.001
   * - Clock network
     - 15.50
     - 7.71
     - 23.22
     - 54.61
     - 56.39
     - 27.20
     - 3.169
     - 3.084 / 1.458

Leakage is 0.007 mW in all and is left out of the table. The two port nets (``clk`` 0.034 mW,
``cfg_clk`` 0.003 mW) are driven from outside and counted in neither total. On the flow's own
typical parasitics the network reads 23.22 mW of the block's 53.36 mW, against sign-off's 22.91
of 52.77 mW on its own extraction, 1.4% higher. Sign-off's figure takes the same 3,506 cells
(every cell whose output carries a clock, dummy loads included) and does not split them.

What the figures say
--------------------

The delay is in the number of stages, not in the wire. Nearly every stage after the first is a
``sg13g2_buf_16`` of 0.09 to 0.16 ns at slow (a gate takes 0.21 ns), and the registers sit 17 to 24
stages below the pin, most of them at 22. Of the latest register's 3.516 ns, 3.009 ns is in cells
and 0.504 ns in wire, and half of that wire delay is the first stage's: the pin's net runs 1,112 um
to ``wire13782``, the only buffer that the tree has ahead of its first split (0.498 ns). The delay
below that split, the part that launch and capture don't share, averages 2.512 ns, against the 1.8
ns or less that the plan's section on the clock tree from release 1.1 asks. Padding adds to the
depth: the six delay buffers at the head of the ungated branch take it from 0.498 to 1.162 ns before
its own 14-stage H-tree begins, and the tree builder put its other 66 delay buffers on the way to
the gates. The gates stand at levels 8 to 19, with 2 to 10 stages between a gate and its registers.

The latest register shows what a wide gate costs. ``u_warp_stack.g_rank_gate[2]`` drives 186
registers spread over 1,524 by 488 um, and its register ``w2_frame_last`` hangs on a far buffer that
its leaf reaches through a net of 1,136 um, which adds 0.252 ns. The warp rank gates 1 to 4 spread
their registers over 1,206 to 1,605 um, the centroid holding gates over 927 to 1,171 um, and the
solve datapath gate drives 1,328 registers over 805 by 885 um. The nets from level 17 down, where
every register hangs, hold 328 of the tree's 367 mm of wire, about 130 um a net.

The power is in the buffers. Internal power of the tree's cells is 15.5 of the 23.2 mW (the register
tree's 2,689 buffers average 5.2 uW each at the workload's activity), and the input pins of the
tree's own cells (above all the ``sg13g2_buf_16``) take as much switching power as all of its wire.
The registers' clock pins, which are what the tree is for, take 1.46 mW, and the 654 dummy loads
0.94 mW. The gates do their work: had every clock net toggled at 120 MHz, the register tree's 53.1
pF of wire alone would take 9.2 mW, where the workload gives 2.97 mW.

The clock check against 1.1's targets
-------------------------------------

``scripts/clock_tree.tcl`` (``make check-clocks``) now holds the targets of the 1.1 tree and fails
above them. Run on run 12's routed database and views, it failed on three figures and exited with
status 1::

    clock tree: mean insertion delay slow 3.010 ns, limit 2.200 ns: FAIL
    clock tree: register skew slow 0.818 ns, limit 0.400 ns: FAIL
    clock tree: clock pin slew typical 50.4 ps at u_warp_stack.u_clip.w2_negative_high_carry\[15\]$_DFF_P_/CLK, 0 of 8534 pins over (8478 registers, 56 clock gates), limit 130.0 ps: PASS
    clock tree: first split of the register tree at wire13782/X, 2 pins below the port, arrival slow 0.498 ns
    clock tree: delay below first split slow 3.018 ns, limit 1.800 ns: FAIL
    clock tree: SRAM lead slow 0.944 to 1.044 ns over 9 pins, limit 0.800 to 1.200 ns: PASS
    clock tree: 3 figures fail or could not be read

The first split is the buffer just after the port, where the ungated branch's delay chain leaves
the rest of the tree, so nearly all of 1.0's insertion delay is unshared between launch and
capture. The slew limit and the SRAM lead window were also seen to fail, on a copy of the script
with the limits set to 45 ps and 0.95 ns, and a missing typical SPEF stops the check.

Not measured
------------

Stage delays were read at slow only, and no slew, setup or hold figure was taken. The power split
rests on the flow's typical parasitics, not sign-off's extraction, on the kit's typical SRAM views,
and on an activity from a run without cell delays, so glitches are left out. The leakage figure
comes from a timer with three corners loaded and reads about three times a single-corner reading for
the same buffer, which is immaterial at 0.007 mW. The internal power of the registers' clock pins
belongs to the sequential group and is not in these figures. Power was not split by gate or by
level, and no change to the tree was tried.
