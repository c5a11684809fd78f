Worst paths of the spare base and the metal ECO at sign-off (working runs)
==========================================================================

The path with the least slack in each report that signoff wrote under build/signoff/CONFIG/timing/MODE/CORNER/,
picked by scripts/worst_path.py, in the runs of runs/2026-12-21-spare-base.rst and
runs/2026-12-21-metal-eco.rst. Times in ns.

sau_bank-final_spare, func SS setup::

    Startpoint: upd0_grant (input port clocked by clk)
    Endpoint: u_front/candidate_value[406]$_DFFE_PP_
              (rising edge-triggered flip-flop clocked by clk)
    Path Group: clk
    Path Type: max
    
    Fanout       Cap      Slew     Delay      Time   Description
    -------------------------------------------------------------------------------------
                                  0.0000    0.0000   clock clk (rise edge)
                                  0.0000    0.0000   clock source latency
         1    7.8343    0.0652    0.0304    0.0304 ^ clk (in)
         4   16.9162    0.0269    0.0343    0.0647 ^ clkbuf_0_clk/Y (BUFx12f_ASAP7_75t_L)
        15   48.4386    0.0606    0.0447    0.1094 ^ clkbuf_2_2__f_clk/Y (BUFx12f_ASAP7_75t_L)
        30   18.9151    0.0285    0.0403    0.1497 ^ clkbuf_leaf_48_clk/Y (BUFx12f_ASAP7_75t_L)
                        0.0295    0.0031    0.1528 ^ operand_b[21]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                                  0.8500    1.0028 v input external delay
         1    1.7538    0.0166    0.0061    1.0089 v upd0_grant (in)
         2    4.4010    0.0262    0.0321    1.0410 v input803/Y (BUFx2_ASAP7_75t_L)
         6    4.9123    0.0207    0.0349    1.0758 v u_front/_5172_/Y (BUFx3_ASAP7_75t_L)
         2    2.0364    0.0294    0.0213    1.0971 ^ u_front/_5173_/Y (INVx1_ASAP7_75t_L)
        18   14.1278    0.0432    0.0426    1.1397 ^ u_front/place635/Y (BUFx5_ASAP7_75t_L)
        58   40.0709    0.0488    0.0368    1.1765 ^ u_front/place634/Y (BUFx12f_ASAP7_75t_L)
         1    0.6877    0.0234    0.1121    1.2886 ^ u_front/_5532_/Y (AO221x1_ASAP7_75t_R)
         1    0.5886    0.0151    0.0255    1.3141 ^ u_front/_5533_/Y (OA21x2_ASAP7_75t_L)
                        0.0151    0.0000    1.3142 ^ u_front/candidate_value[406]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)
                                            1.3142   data arrival time
    
                                  1.2500    1.2500   clock clk (rise edge)
                                  0.0000    1.2500   clock source latency
         1    7.3021    0.0609    0.0257    1.2757 ^ clk (in)
         4   14.7875    0.0242    0.0298    1.3055 ^ clkbuf_0_clk/Y (BUFx12f_ASAP7_75t_L)
        14   36.6510    0.0478    0.0349    1.3404 ^ clkbuf_2_0__f_clk/Y (BUFx12f_ASAP7_75t_L)
        30   16.4095    0.0249    0.0378    1.3782 ^ clkbuf_leaf_1_clk/Y (BUFx12f_ASAP7_75t_L)
                        0.0250    0.0007    1.3790 ^ u_front/candidate_value[406]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
                                 -0.0400    1.3390   clock uncertainty
                                  0.0000    1.3390   clock reconvergence pessimism
                                 -0.0230    1.3159   library setup time
                                            1.3159   data required time
    -------------------------------------------------------------------------------------
                                            1.3159   data required time
                                           -1.3142   data arrival time
    -------------------------------------------------------------------------------------
                                            0.0018   slack

merrick_sau-final_spare, func SS setup::

    Startpoint: sp_in_valid (input port clocked by clk)
    Endpoint: u_stream_port.load_done$_SDFF_PP0_
              (rising edge-triggered flip-flop clocked by clk)
    Path Group: clk
    Path Type: max
    
    Fanout       Cap      Slew     Delay      Time   Description
    -------------------------------------------------------------------------------------
                                  0.0000    0.0000   clock clk (rise edge)
                                  0.0000    0.0000   clock source latency
         1   12.3732    0.0966    0.0439    0.0439 ^ clk (in)
         5   11.2968    0.0207    0.0360    0.0799 ^ clock_root/Y (BUFx12f_ASAP7_75t_L)
         4   20.8827    0.0288    0.0235    0.1034 ^ clock_top/Y (BUFx12f_ASAP7_75t_L)
         1    2.3983    0.0411    0.0612    0.1646 ^ u_clock_reset.u_stream_gate.u_cell/GCLK (ICGx1_ASAP7_75t_R)
         2    5.0921    0.0125    0.0259    0.1906 ^ clkbuf_0_stream_clock/Y (BUFx12f_ASAP7_75t_L)
         3   13.5368    0.0218    0.0211    0.2116 ^ clkbuf_1_0__f_stream_clock/Y (BUFx12f_ASAP7_75t_L)
         1    0.6895    0.0158    0.0356    0.2472 ^ u_stream_port.g_entry[0].u_entry_gate.u_cell/GCLK (ICGx1_ASAP7_75t_R)
         1    0.7023    0.0098    0.0211    0.2683 ^ u_stream_port_g_entry_0__entry_clock_pad_1/Y (BUFx2_ASAP7_75t_L)
         1    2.4135    0.0193    0.0245    0.2928 ^ u_stream_port_g_entry_0__entry_clock_pad_0/Y (BUFx2_ASAP7_75t_L)
         2   10.6945    0.0187    0.0233    0.3161 ^ clkbuf_0_u_stream_port.g_entry[0].entry_clock/Y (BUFx12f_ASAP7_75t_L)
         6   22.2037    0.0319    0.0310    0.3470 ^ clkbuf_1_1__f_u_stream_port.g_entry[0].entry_clock/Y (BUFx12f_ASAP7_75t_L)
        22   20.4753    0.0296    0.0415    0.3885 ^ clkbuf_leaf_4_u_stream_port.g_entry[0].entry_clock/Y (BUFx12f_ASAP7_75t_L)
                        0.0296    0.0009    0.3894 ^ u_stream_port.g_entry[0].data[11]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                                  0.5600    0.9494 ^ input external delay
         1   11.1551    0.0875    0.0397    0.9891 ^ sp_in_valid (in)
         1    0.9755    0.0163    0.0487    1.0378 ^ hold3286/Y (BUFx2_ASAP7_75t_R)
         2    7.2907    0.0623    0.0482    1.0860 ^ input1105/Y (BUFx2_ASAP7_75t_R)
         4    4.2784    0.0590    0.0491    1.1351 v _4500_/Y (NAND2x1_ASAP7_75t_R)
         4    3.0108    0.0428    0.0728    1.2080 v _6539_/Y (OR3x1_ASAP7_75t_R)
         4    3.3846    0.0469    0.0709    1.2788 v _6540_/Y (OR3x1_ASAP7_75t_R)
         3    2.3377    0.0364    0.0657    1.3446 v _6541_/Y (OR3x1_ASAP7_75t_R)
         3    2.7459    0.0208    0.0390    1.3835 v _6542_/Y (OR2x2_ASAP7_75t_L)
         2    1.5263    0.0417    0.0258    1.4094 ^ _7354_/Y (OAI21x1_ASAP7_75t_R)
         2    1.4115    0.0320    0.0495    1.4589 ^ _7355_/Y (AND3x1_ASAP7_75t_R)
         1    0.7670    0.0154    0.0359    1.4947 ^ _7358_/Y (AND2x2_ASAP7_75t_R)
                        0.0154    0.0001    1.4948 ^ u_stream_port.load_done$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L)
                                            1.4948   data arrival time
    
                                  1.2500    1.2500   clock clk (rise edge)
                                  0.0000    1.2500   clock source latency
         1   11.8410    0.0926    0.0381    1.2881 ^ clk (in)
         5    7.9702    0.0173    0.0305    1.3186 ^ clock_root/Y (BUFx12f_ASAP7_75t_L)
         4   18.4211    0.0259    0.0201    1.3387 ^ clock_top/Y (BUFx12f_ASAP7_75t_L)
         1    0.4765    0.0091    0.0398    1.3785 ^ clock_trunk/Y (BUFx12f_ASAP7_75t_L)
         1    0.4534    0.0084    0.0166    1.3951 ^ clock_trunk_clock_pad_0/Y (BUFx2_ASAP7_75t_L)
         1    0.7982    0.0101    0.0173    1.4124 ^ clock_trunk_clock_pad_1/Y (BUFx2_ASAP7_75t_L)
         1    0.4105    0.0082    0.0168    1.4292 ^ clock_trunk_clock_pad_2/Y (BUFx2_ASAP7_75t_L)
         1    0.8240    0.0103    0.0173    1.4465 ^ clock_trunk_clock_pad_3/Y (BUFx2_ASAP7_75t_L)
         1    0.4495    0.0084    0.0169    1.4634 ^ clock_trunk_clock_pad_4/Y (BUFx2_ASAP7_75t_L)
         1    5.0917    0.0361    0.0279    1.4913 ^ clock_trunk_clock_pad_5/Y (BUFx2_ASAP7_75t_L)
         2    8.8817    0.0169    0.0258    1.5171 ^ clkbuf_0_clock_trunk_clock/Y (BUFx12f_ASAP7_75t_L)
         7   30.0252    0.0399    0.0275    1.5446 ^ clkbuf_1_0__f_clock_trunk_clock/Y (BUFx12f_ASAP7_75t_L)
        25   14.0796    0.0222    0.0337    1.5783 ^ clkbuf_leaf_3_clock_trunk_clock/Y (BUFx12f_ASAP7_75t_L)
                        0.0223    0.0006    1.5789 ^ u_stream_port.load_done$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_L)
                                 -0.0400    1.5389   clock uncertainty
                                  0.0000    1.5389   clock reconvergence pessimism
                                 -0.0232    1.5157   library setup time
                                            1.5157   data required time
    -------------------------------------------------------------------------------------
                                            1.5157   data required time
                                           -1.4948   data arrival time
    -------------------------------------------------------------------------------------
                                            0.0209   slack

merrick_sau-base_spare_eco1, func SS setup::

    Startpoint: sp_out_ready (input port clocked by clk)
    Endpoint: u_stream_port.sp_out_valid$_DFF_P_
              (rising edge-triggered flip-flop clocked by clk)
    Path Group: clk
    Path Type: max
    
    Fanout       Cap      Slew     Delay      Time   Description
    -------------------------------------------------------------------------------------
                                  0.0000    0.0000   clock clk (rise edge)
                                  0.0000    0.0000   clock source latency
         1   12.3697    0.0965    0.0439    0.0439 ^ clk (in)
         5   11.3445    0.0208    0.0360    0.0799 ^ clock_root/Y (BUFx12f_ASAP7_75t_L)
         4   19.3911    0.0269    0.0237    0.1035 ^ clock_top/Y (BUFx12f_ASAP7_75t_L)
         1    2.4254    0.0415    0.0609    0.1644 ^ u_clock_reset.u_stream_gate.u_cell/GCLK (ICGx1_ASAP7_75t_R)
         2    5.0174    0.0124    0.0260    0.1905 ^ clkbuf_0_stream_clock/Y (BUFx12f_ASAP7_75t_L)
         3   12.1907    0.0202    0.0212    0.2116 ^ clkbuf_1_1__f_stream_clock/Y (BUFx12f_ASAP7_75t_L)
         1    2.4860    0.0417    0.0453    0.2569 ^ u_stream_port.g_entry[3].u_entry_gate.u_cell/GCLK (ICGx1_ASAP7_75t_R)
         2   10.2538    0.0189    0.0283    0.2853 ^ clkbuf_0_u_stream_port.g_entry[3].entry_clock/Y (BUFx12f_ASAP7_75t_L)
         7   25.4689    0.0347    0.0324    0.3177 ^ clkbuf_1_0__f_u_stream_port.g_entry[3].entry_clock/Y (BUFx12f_ASAP7_75t_L)
        23   19.5336    0.0292    0.0379    0.3556 ^ clkbuf_leaf_10_u_stream_port.g_entry[3].entry_clock/Y (BUFx12f_ASAP7_75t_L)
                        0.0306    0.0036    0.3592 ^ u_stream_port.g_entry[3].data[248]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                                  0.5600    0.9192 ^ input external delay
         1   11.1838    0.0877    0.0398    0.9590 ^ sp_out_ready (in)
         6    9.8599    0.0399    0.0408    0.9999 ^ input1124/Y (BUFx4f_ASAP7_75t_L)
         5    5.2132    0.0385    0.0492    1.0491 ^ _6382_/Y (AND2x2_ASAP7_75t_L)
         2    1.7133    0.0237    0.0457    1.0948 ^ _6437_/Y (OA21x2_ASAP7_75t_R)
         2    1.6758    0.0360    0.0227    1.1175 v _6445_/Y (NAND3x1_ASAP7_75t_R)
         3    2.3201    0.0362    0.0633    1.1808 v _6446_/Y (OR3x1_ASAP7_75t_R)
         4    2.9307    0.0423    0.0673    1.2480 v _6447_/Y (OR3x1_ASAP7_75t_R)
         4    3.3182    0.0460    0.0707    1.3188 v _6448_/Y (OR3x1_ASAP7_75t_R)
         3    2.7090    0.0399    0.0678    1.3866 v _7250_/Y (OR3x1_ASAP7_75t_R)
         3    2.7417    0.0561    0.0387    1.4253 ^ _7252_/Y (AOI21x1_ASAP7_75t_R)
         1    0.7542    0.0153    0.0460    1.4712 ^ _7436_/Y (OA21x2_ASAP7_75t_R)
                        0.0153    0.0001    1.4713 ^ u_stream_port.sp_out_valid$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                                            1.4713   data arrival time
    
                                  1.2500    1.2500   clock clk (rise edge)
                                  0.0000    1.2500   clock source latency
         1   11.8376    0.0925    0.0381    1.2881 ^ clk (in)
         5    8.0179    0.0174    0.0305    1.3186 ^ clock_root/Y (BUFx12f_ASAP7_75t_L)
         4   16.9295    0.0240    0.0202    1.3388 ^ clock_top/Y (BUFx12f_ASAP7_75t_L)
         1    0.5301    0.0088    0.0371    1.3759 ^ clock_trunk/Y (BUFx12f_ASAP7_75t_L)
         1    0.4144    0.0082    0.0164    1.3924 ^ clock_trunk_clock_pad_0/Y (BUFx2_ASAP7_75t_L)
         1    0.4525    0.0084    0.0163    1.4087 ^ clock_trunk_clock_pad_1/Y (BUFx2_ASAP7_75t_L)
         1    0.6618    0.0094    0.0169    1.4256 ^ clock_trunk_clock_pad_2/Y (BUFx2_ASAP7_75t_L)
         1    0.6528    0.0094    0.0173    1.4429 ^ clock_trunk_clock_pad_3/Y (BUFx2_ASAP7_75t_L)
         1    6.2651    0.0432    0.0308    1.4737 ^ clock_trunk_clock_pad_4/Y (BUFx2_ASAP7_75t_L)
         2    8.7936    0.0171    0.0274    1.5011 ^ clkbuf_0_clock_trunk_clock/Y (BUFx12f_ASAP7_75t_L)
         7   19.9218    0.0286    0.0263    1.5275 ^ clkbuf_1_1__f_clock_trunk_clock/Y (BUFx12f_ASAP7_75t_L)
        24   17.2482    0.0264    0.0268    1.5543 ^ clkbuf_leaf_2_clock_trunk_clock/Y (BUFx12f_ASAP7_75t_L)
                        0.0291    0.0042    1.5584 ^ u_stream_port.sp_out_valid$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                                 -0.0400    1.5184   clock uncertainty
                                  0.0000    1.5184   clock reconvergence pessimism
                                 -0.0229    1.4955   library setup time
                                            1.4955   data required time
    -------------------------------------------------------------------------------------
                                            1.4955   data required time
                                           -1.4713   data arrival time
    -------------------------------------------------------------------------------------
                                            0.0242   slack

merrick_sau-base_spare_eco1, shift FF hold::

    Startpoint: u_stream_port.g_entry[4].data[33]$_DFF_P_
                (rising edge-triggered flip-flop clocked by clk)
    Endpoint: u_stream_port.g_entry[4].data[27]$_DFF_P_
              (rising edge-triggered flip-flop clocked by clk)
    Path Group: clk
    Path Type: min
    
    Fanout       Cap      Slew     Delay      Time   Description
    -------------------------------------------------------------------------------------
                                  0.0000    0.0000   clock clk (rise edge)
                                  0.0000    0.0000   clock source latency
         1   12.3532    0.0407    0.0169    0.0169 ^ clk (in)
         5    9.8102    0.0099    0.0151    0.0320 ^ clock_root/Y (BUFx12f_ASAP7_75t_L)
         4   18.5992    0.0076    0.0113    0.0433 ^ clock_top/Y (BUFx12f_ASAP7_75t_L)
         1    2.4089    0.0177    0.0322    0.0756 ^ u_clock_reset.u_stream_gate.u_cell/GCLK (ICGx1_ASAP7_75t_R)
         2    4.9844    0.0065    0.0119    0.0875 ^ clkbuf_0_stream_clock/Y (BUFx12f_ASAP7_75t_L)
         3   11.0523    0.0098    0.0103    0.0978 ^ clkbuf_1_1__f_stream_clock/Y (BUFx12f_ASAP7_75t_L)
         1    2.3470    0.0170    0.0210    0.1188 ^ u_stream_port.g_entry[4].u_entry_gate.u_cell/GCLK (ICGx1_ASAP7_75t_R)
         2   11.1225    0.0104    0.0125    0.1314 ^ clkbuf_0_u_stream_port.g_entry[4].entry_clock/Y (BUFx12f_ASAP7_75t_L)
         6   19.6452    0.0152    0.0158    0.1471 ^ clkbuf_1_1__f_u_stream_port.g_entry[4].entry_clock/Y (BUFx12f_ASAP7_75t_L)
        23   18.0960    0.0146    0.0201    0.1673 ^ clkbuf_leaf_3_u_stream_port.g_entry[4].entry_clock/Y (BUFx12f_ASAP7_75t_L)
                        0.0148    0.0010    0.1682 ^ u_stream_port.g_entry[4].data[33]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
         2    1.9349    0.0177    0.0316    0.1998 v u_stream_port.g_entry[4].data[33]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
                        0.0178    0.0003    0.2001 v u_stream_port.g_entry[4].data[27]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)
                                            0.2001   data arrival time
    
                                  0.0000    0.0000   clock clk (rise edge)
                                  0.0000    0.0000   clock source latency
         1   12.8252    0.0422    0.0193    0.0193 ^ clk (in)
         5   13.1056    0.0116    0.0176    0.0370 ^ clock_root/Y (BUFx12f_ASAP7_75t_L)
         4   20.9548    0.0080    0.0131    0.0501 ^ clock_top/Y (BUFx12f_ASAP7_75t_L)
         1    2.8808    0.0206    0.0397    0.0898 ^ u_clock_reset.u_stream_gate.u_cell/GCLK (ICGx1_ASAP7_75t_R)
         2    5.9282    0.0072    0.0139    0.1038 ^ clkbuf_0_stream_clock/Y (BUFx12f_ASAP7_75t_L)
         3   13.1699    0.0106    0.0118    0.1155 ^ clkbuf_1_1__f_stream_clock/Y (BUFx12f_ASAP7_75t_L)
         1    2.8189    0.0199    0.0263    0.1418 ^ u_stream_port.g_entry[4].u_entry_gate.u_cell/GCLK (ICGx1_ASAP7_75t_R)
         2   12.0663    0.0109    0.0145    0.1564 ^ clkbuf_0_u_stream_port.g_entry[4].entry_clock/Y (BUFx12f_ASAP7_75t_L)
         6   22.4768    0.0167    0.0183    0.1746 ^ clkbuf_1_1__f_u_stream_port.g_entry[4].entry_clock/Y (BUFx12f_ASAP7_75t_L)
        22   18.9618    0.0150    0.0249    0.1995 ^ clkbuf_leaf_2_u_stream_port.g_entry[4].entry_clock/Y (BUFx12f_ASAP7_75t_L)
                        0.0163    0.0024    0.2019 ^ u_stream_port.g_entry[4].data[27]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                                  0.0100    0.2119   clock uncertainty
                                 -0.0275    0.1845   clock reconvergence pessimism
                                  0.0060    0.1904   library hold time
                                            0.1904   data required time
    -------------------------------------------------------------------------------------
                                            0.1904   data required time
                                           -0.2001   data arrival time
    -------------------------------------------------------------------------------------
                                            0.0096   slack
