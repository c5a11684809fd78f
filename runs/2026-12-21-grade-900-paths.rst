Worst paths of the 900 MHz grade at sign-off (working runs of attempt 2)
=========================================================================

Excerpts of the reports that signoff wrote under build/signoff/CONFIG/timing/MODE/CORNER/. Times in ns.

merrick_sau_900-base, func SS setup::

    Startpoint: upd0_valid (input port clocked by clk)
    Endpoint: u_lane0.g_slot[0].u_slot_gate.u_cell
              (rising clock gating-check end-point clocked by clk)
    Path Group: clk
    Path Type: max
    
    Fanout       Cap      Slew     Delay      Time   Description
    -------------------------------------------------------------------------------------
                                  0.0000    0.0000   clock clk (rise edge)
                                  0.0000    0.0000   clock source latency
         1   12.3777    0.0966    0.0439    0.0439 ^ clk (in)
         5   11.4674    0.0208    0.0361    0.0800 ^ clock_root/Y (BUFx12f_ASAP7_75t_L)
         4   18.4890    0.0265    0.0244    0.1044 ^ clock_top/Y (BUFx12f_ASAP7_75t_L)
         1    2.4278    0.0415    0.0580    0.1624 ^ u_clock_reset.u_stream_gate.u_cell/GCLK (ICGx1_ASAP7_75t_R)
         2    4.9320    0.0123    0.0261    0.1884 ^ clkbuf_0_stream_clock/Y (BUFx12f_ASAP7_75t_L)
         3    9.1191    0.0172    0.0204    0.2089 ^ clkbuf_1_0__f_stream_clock/Y (BUFx12f_ASAP7_75t_L)
         1    0.7133    0.0157    0.0296    0.2385 ^ u_stream_port.g_entry[0].u_entry_gate.u_cell/GCLK (ICGx1_ASAP7_75t_R)
         1    2.6208    0.0206    0.0268    0.2652 ^ u_stream_port_g_entry_0__entry_clock_pad_0/Y (BUFx2_ASAP7_75t_L)
         2   10.9573    0.0185    0.0243    0.2896 ^ clkbuf_0_u_stream_port.g_entry[0].entry_clock/Y (BUFx12f_ASAP7_75t_L)
         4   15.2047    0.0237    0.0279    0.3174 ^ clkbuf_1_1__f_u_stream_port.g_entry[0].entry_clock/Y (BUFx12f_ASAP7_75t_L)
        30   25.8646    0.0358    0.0359    0.3534 ^ clkbuf_leaf_0_u_stream_port.g_entry[0].entry_clock/Y (BUFx12f_ASAP7_75t_L)
                        0.0418    0.0080    0.3614 ^ u_stream_port.g_entry[0].data[47]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                                  0.4444    0.8058 ^ input external delay
         1   11.1249    0.0873    0.0396    0.8454 ^ upd0_valid (in)
         5    6.6200    0.0572    0.0679    0.9133 ^ input1169/Y (BUFx2_ASAP7_75t_R)
         4    2.6498    0.0401    0.0418    0.9551 v _6017_/Y (INVx1_ASAP7_75t_R)
         3    3.3714    0.0465    0.0702    1.0253 v _6018_/Y (OR3x1_ASAP7_75t_R)
         8    9.2757    0.1176    0.0674    1.0928 ^ _6019_/Y (INVx1_ASAP7_75t_L)
                        0.1179    0.0033    1.0961 ^ u_lane0.g_slot[0].u_slot_gate.u_cell/ENA (ICGx1_ASAP7_75t_R)
                                            1.0961   data arrival time
    
                                  1.1110    1.1110   clock clk (rise edge)
                                  0.0000    1.1110   clock source latency
         1   11.8455    0.0926    0.0381    1.1491 ^ clk (in)
         5    8.1408    0.0175    0.0306    1.1797 ^ clock_root/Y (BUFx12f_ASAP7_75t_L)
         4   16.0275    0.0236    0.0206    1.2003 ^ clock_top/Y (BUFx12f_ASAP7_75t_L)
         1    1.8078    0.0098    0.0358    1.2361 ^ clock_local_gates/Y (BUFx12f_ASAP7_75t_L)
         2    4.0711    0.0100    0.0162    1.2523 ^ clkbuf_0_clock_local_gates_clock/Y (BUFx12f_ASAP7_75t_L)
         2    3.0250    0.0089    0.0162    1.2685 ^ clkbuf_1_1__f_clock_local_gates_clock/Y (BUFx12f_ASAP7_75t_L)
                        0.0090    0.0003    1.2688 ^ u_lane0.g_slot[0].u_slot_gate.u_cell/CLK (ICGx1_ASAP7_75t_R)
                                 -0.0400    1.2288   clock uncertainty
                                  0.0000    1.2288   clock reconvergence pessimism
                                 -0.0814    1.1475   library setup time
                                            1.1475   data required time
    -------------------------------------------------------------------------------------
                                            1.1475   data required time
                                           -1.0961   data arrival time
    -------------------------------------------------------------------------------------
                                            0.0514   slack (MET)

merrick_sau_900-base, func FF hold::

    Startpoint: upd0_value[9] (input port clocked by clk)
    Endpoint: u_lane0.g_slot[0].value[9]$_DFF_P_
    Path Group: clk
    Path Type: min
                                            0.0069   slack (MET)

merrick_sau_900-base, shift FF hold::

    Startpoint: s_axi_wdata[1] (input port clocked by clk)
    Endpoint: u_regs.bad_mode_request$_SDFF_PP0_
    Path Group: clk
    Path Type: min
                                            0.0024   slack (MET)

merrick_sau_900-final, func SS setup::

    Startpoint: sp_in_valid (input port clocked by clk)
    Endpoint: u_stream_port.stream_clock_enable$_DFF_P_
              (rising edge-triggered flip-flop clocked by clk)
    Path Group: clk
    Path Type: max
    
    Fanout       Cap      Slew     Delay      Time   Description
    -------------------------------------------------------------------------------------
                                  0.0000    0.0000   clock clk (rise edge)
                                  0.0000    0.0000   clock source latency
         1   12.3728    0.0966    0.0439    0.0439 ^ clk (in)
         5   11.2512    0.0207    0.0360    0.0799 ^ clock_root/Y (BUFx12f_ASAP7_75t_L)
         4   20.6660    0.0288    0.0245    0.1044 ^ clock_top/Y (BUFx12f_ASAP7_75t_L)
         1    2.4334    0.0417    0.0608    0.1652 ^ u_clock_reset.u_stream_gate.u_cell/GCLK (ICGx1_ASAP7_75t_R)
         2    4.8893    0.0123    0.0260    0.1911 ^ clkbuf_0_stream_clock/Y (BUFx12f_ASAP7_75t_L)
         3   13.1791    0.0213    0.0210    0.2122 ^ clkbuf_1_1__f_stream_clock/Y (BUFx12f_ASAP7_75t_L)
         1    0.7739    0.0169    0.0349    0.2470 ^ u_stream_port.g_entry[4].u_entry_gate.u_cell/GCLK (ICGx1_ASAP7_75t_R)
         1    2.4230    0.0194    0.0267    0.2737 ^ u_stream_port_g_entry_4__entry_clock_pad_0/Y (BUFx2_ASAP7_75t_L)
         2   10.2903    0.0180    0.0234    0.2971 ^ clkbuf_0_u_stream_port.g_entry[4].entry_clock/Y (BUFx12f_ASAP7_75t_L)
         5   17.8567    0.0262    0.0288    0.3259 ^ clkbuf_1_0__f_u_stream_port.g_entry[4].entry_clock/Y (BUFx12f_ASAP7_75t_L)
        30   23.2203    0.0324    0.0389    0.3648 ^ clkbuf_leaf_5_u_stream_port.g_entry[4].entry_clock/Y (BUFx12f_ASAP7_75t_L)
                        0.0332    0.0030    0.3678 ^ u_stream_port.g_entry[4].data[228]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                                  0.4977    0.8655 ^ input external delay
         1   11.7476    0.0919    0.0419    0.9074 ^ sp_in_valid (in)
         1    1.5359    0.0202    0.0517    0.9591 ^ hold3124/Y (BUFx2_ASAP7_75t_R)
         1    1.4695    0.0169    0.0318    0.9909 ^ hold2524/Y (BUFx2_ASAP7_75t_R)
         2    5.8445    0.0357    0.0290    1.0199 ^ input1144/Y (BUFx2_ASAP7_75t_SL)
         5    5.7533    0.0538    0.0287    1.0486 v _4530_/Y (NAND2x1_ASAP7_75t_SL)
         3    2.2547    0.0327    0.0597    1.1083 v _6557_/Y (OR4x1_ASAP7_75t_L)
         4    3.2602    0.0229    0.0394    1.1477 v _6558_/Y (OR2x2_ASAP7_75t_L)
         3    2.2907    0.0360    0.0608    1.2085 v _6559_/Y (OR3x1_ASAP7_75t_R)
         3    2.8074    0.0210    0.0391    1.2475 v _6560_/Y (OR2x2_ASAP7_75t_L)
         2    1.7726    0.0450    0.0274    1.2750 ^ _7415_/Y (OAI21x1_ASAP7_75t_R)
         1    1.0545    0.0289    0.0219    1.2969 v _7576_/Y (NAND2x1_ASAP7_75t_R)
         2    2.6569    0.0288    0.0347    1.3315 v _7577_/Y (AND4x1_ASAP7_75t_L)
         1    0.6298    0.0137    0.0417    1.3732 v _7585_/Y (OA21x2_ASAP7_75t_R)
                        0.0137    0.0000    1.3732 v u_stream_port.stream_clock_enable$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                                            1.3732   data arrival time
    
                                  1.1110    1.1110   clock clk (rise edge)
                                  0.0000    1.1110   clock source latency
         1   11.8407    0.0926    0.0381    1.1491 ^ clk (in)
         5    7.9246    0.0173    0.0305    1.1796 ^ clock_root/Y (BUFx12f_ASAP7_75t_L)
         4   18.2044    0.0259    0.0207    1.2002 ^ clock_top/Y (BUFx12f_ASAP7_75t_L)
         1    0.5199    0.0085    0.0339    1.2342 ^ clock_trunk/Y (BUFx12f_ASAP7_75t_L)
         1    0.4319    0.0083    0.0164    1.2505 ^ clock_trunk_clock_pad_6/Y (BUFx2_ASAP7_75t_L)
         1    0.5293    0.0088    0.0165    1.2671 ^ clock_trunk_clock_pad_0/Y (BUFx2_ASAP7_75t_L)
         1    0.5000    0.0086    0.0166    1.2837 ^ clock_trunk_clock_pad_1/Y (BUFx2_ASAP7_75t_L)
         1    0.4834    0.0085    0.0165    1.3003 ^ clock_trunk_clock_pad_2/Y (BUFx2_ASAP7_75t_L)
         1    0.4717    0.0085    0.0165    1.3167 ^ clock_trunk_clock_pad_3/Y (BUFx2_ASAP7_75t_L)
         1    0.5001    0.0086    0.0165    1.3332 ^ clock_trunk_clock_pad_4/Y (BUFx2_ASAP7_75t_L)
         1    1.9434    0.0167    0.0205    1.3537 ^ clock_trunk_clock_pad_5/Y (BUFx2_ASAP7_75t_L)
         2    8.4899    0.0157    0.0199    1.3736 ^ clkbuf_0_clock_trunk_clock/Y (BUFx12f_ASAP7_75t_L)
         4   12.6984    0.0199    0.0235    1.3972 ^ clkbuf_1_0__f_clock_trunk_clock/Y (BUFx12f_ASAP7_75t_L)
        30   20.0488    0.0291    0.0273    1.4244 ^ clkbuf_leaf_8_clock_trunk_clock/Y (BUFx12f_ASAP7_75t_L)
                        0.0320    0.0046    1.4290 ^ u_stream_port.stream_clock_enable$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                                 -0.0400    1.3890   clock uncertainty
                                  0.0000    1.3890   clock reconvergence pessimism
                                 -0.0150    1.3741   library setup time
                                            1.3741   data required time
    -------------------------------------------------------------------------------------
                                            1.3741   data required time
                                           -1.3732   data arrival time
    -------------------------------------------------------------------------------------
                                            0.0008   slack (MET)

merrick_sau_900-final, func FF hold::

    Startpoint: u_lane0.g_slot[0].value[14]$_DFF_P_
    Endpoint: u_lane0.g_slot[0].value[21]$_DFF_P_
    Path Group: clk
    Path Type: min
                                            0.0092   slack (MET)

merrick_sau_900-final, shift FF hold::

    Startpoint: s_axi_awvalid (input port clocked by clk)
    Endpoint: u_regs.s_axi_awready$_SDFF_PP0_
    Path Group: clk
    Path Type: min
                                            0.0073   slack (MET)

sau_bank_900-base, func SS setup::

    Startpoint: upd0_grant (input port clocked by clk)
    Endpoint: u_front/candidate_value[418]$_DFFE_PP_
              (rising edge-triggered flip-flop clocked by clk)
    Path Group: clk
    Path Type: max
    
    Fanout       Cap      Slew     Delay      Time   Description
    -------------------------------------------------------------------------------------
                                  0.0000    0.0000   clock clk (rise edge)
                                  0.0000    0.0000   clock source latency
         1    7.9693    0.0670    0.0323    0.0323 ^ clk (in)
         4   16.9033    0.0269    0.0348    0.0671 ^ clkbuf_0_clk/Y (BUFx12f_ASAP7_75t_L)
        15   45.4893    0.0573    0.0433    0.1104 ^ clkbuf_2_2__f_clk/Y (BUFx12f_ASAP7_75t_L)
        30   18.5769    0.0282    0.0417    0.1522 ^ clkbuf_leaf_44_clk/Y (BUFx12f_ASAP7_75t_L)
                        0.0286    0.0022    0.1544 ^ u_store/drain_data[52]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
                                  0.7555    0.9098 ^ input external delay
         1    1.3437    0.0159    0.0053    0.9151 ^ upd0_grant (in)
         2    3.7424    0.0239    0.0247    0.9398 ^ input867/Y (BUFx2_ASAP7_75t_SL)
         6    5.3978    0.0192    0.0240    0.9638 ^ u_front/_5172_/Y (BUFx4f_ASAP7_75t_SL)
        10   12.6564    0.0714    0.0453    1.0091 ^ u_front/_5280_/Y (BUFx2_ASAP7_75t_SL)
        10   10.9348    0.0620    0.0498    1.0589 ^ u_front/_5425_/Y (BUFx2_ASAP7_75t_SL)
         1    0.5704    0.0220    0.0329    1.0918 ^ u_front/_5471_/Y (AO211x2_ASAP7_75t_SL)
         1    1.2101    0.0234    0.0287    1.1205 ^ u_front/_5473_/Y (AO221x1_ASAP7_75t_SL)
         1    0.5595    0.0128    0.0207    1.1412 ^ u_front/_5474_/Y (OA21x2_ASAP7_75t_SL)
                        0.0128    0.0000    1.1412 ^ u_front/candidate_value[418]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)
                                            1.1412   data arrival time
    
                                  1.1110    1.1110   clock clk (rise edge)
                                  0.0000    1.1110   clock source latency
         1    7.4371    0.0627    0.0273    1.1383 ^ clk (in)
         4   14.7747    0.0242    0.0302    1.1685 ^ clkbuf_0_clk/Y (BUFx12f_ASAP7_75t_L)
        10   26.4756    0.0354    0.0321    1.2006 ^ clkbuf_2_1__f_clk/Y (BUFx12f_ASAP7_75t_L)
        30   15.8801    0.0235    0.0304    1.2310 ^ clkbuf_leaf_11_clk/Y (BUFx12f_ASAP7_75t_L)
                        0.0238    0.0013    1.2324 ^ u_front/candidate_value[418]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
                                 -0.0400    1.1924   clock uncertainty
                                  0.0000    1.1924   clock reconvergence pessimism
                                 -0.0227    1.1696   library setup time
                                            1.1696   data required time
    -------------------------------------------------------------------------------------
                                            1.1696   data required time
                                           -1.1412   data arrival time
    -------------------------------------------------------------------------------------
                                            0.0284   slack (MET)

sau_bank_900-base, func FF hold::

    Startpoint: upd0_grant (input port clocked by clk)
    Endpoint: busy$_DFF_P_ (rising edge-triggered flip-flop clocked by clk)
    Path Group: clk
    Path Type: min
                                            0.0074   slack (MET)

sau_bank_900-base, shift FF hold::

    Startpoint: upd0_grant (input port clocked by clk)
    Endpoint: busy$_DFF_P_ (rising edge-triggered flip-flop clocked by clk)
    Path Group: clk
    Path Type: min
                                            0.0074   slack (MET)

sau_bank_900-final, func SS setup::

    Startpoint: upd0_grant (input port clocked by clk)
    Endpoint: u_front/slot_word[1]$_DFFE_PP_
              (rising edge-triggered flip-flop clocked by clk)
    Path Group: clk
    Path Type: max
    
    Fanout       Cap      Slew     Delay      Time   Description
    -------------------------------------------------------------------------------------
                                  0.0000    0.0000   clock clk (rise edge)
                                  0.0000    0.0000   clock source latency
         1    7.7095    0.0648    0.0311    0.0311 ^ clk (in)
         4   16.3985    0.0264    0.0342    0.0653 ^ clkbuf_0_clk/Y (BUFx12f_ASAP7_75t_L)
        15   48.3594    0.0612    0.0437    0.1090 ^ clkbuf_2_0__f_clk/Y (BUFx12f_ASAP7_75t_L)
        30   19.1309    0.0291    0.0410    0.1500 ^ clkbuf_leaf_6_clk/Y (BUFx12f_ASAP7_75t_L)
                        0.0304    0.0035    0.1536 ^ u_front/candidate_value[34]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
                                  0.7555    0.9090 v input external delay
         1    1.8309    0.0171    0.0065    0.9155 v upd0_grant (in)
         2    3.6576    0.0196    0.0258    0.9414 v input834/Y (BUFx2_ASAP7_75t_SL)
         6    4.5631    0.0227    0.0295    0.9709 v u_front/_5172_/Y (BUFx2_ASAP7_75t_SL)
         2    3.0177    0.0653    0.0296    1.0004 ^ u_front/_5253_/Y (AOI211x1_ASAP7_75t_SL)
        39   42.6807    0.0581    0.0373    1.0377 ^ u_front/place429/Y (BUFx10_ASAP7_75t_SL)
         1    0.5184    0.0190    0.0735    1.1112 ^ u_front/_5277_/Y (AO211x2_ASAP7_75t_SL)
         1    2.5708    0.0385    0.0329    1.1441 ^ u_front/_5278_/Y (AO221x1_ASAP7_75t_SL)
         1    0.6424    0.0136    0.0230    1.1671 ^ u_front/_5279_/Y (OA21x2_ASAP7_75t_SL)
                        0.0136    0.0000    1.1672 ^ u_front/slot_word[1]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)
                                            1.1672   data arrival time
    
                                  1.1110    1.1110   clock clk (rise edge)
                                  0.0000    1.1110   clock source latency
         1    7.1773    0.0605    0.0263    1.1373 ^ clk (in)
         4   14.2698    0.0236    0.0296    1.1669 ^ clkbuf_0_clk/Y (BUFx12f_ASAP7_75t_L)
        10   27.3480    0.0371    0.0314    1.1983 ^ clkbuf_2_1__f_clk/Y (BUFx12f_ASAP7_75t_L)
        30   16.2046    0.0247    0.0326    1.2310 ^ clkbuf_leaf_17_clk/Y (BUFx12f_ASAP7_75t_L)
                        0.0250    0.0014    1.2324 ^ u_front/slot_word[1]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
                                 -0.0400    1.1924   clock uncertainty
                                  0.0000    1.1924   clock reconvergence pessimism
                                 -0.0228    1.1696   library setup time
                                            1.1696   data required time
    -------------------------------------------------------------------------------------
                                            1.1696   data required time
                                           -1.1672   data arrival time
    -------------------------------------------------------------------------------------
                                            0.0024   slack (MET)

sau_bank_900-final, func FF hold::

    Startpoint: u_fpadd/e2_big[30]$_DFF_P_
    Endpoint: u_fpadd/e3_big[30]$_DFF_P_
    Path Group: clk
    Path Type: min
                                            0.0126   slack (MET)

sau_bank_900-final, shift FF hold::

    Startpoint: u_fpadd/e2_big[30]$_DFF_P_
    Endpoint: u_fpadd/e3_big[30]$_DFF_P_
    Path Group: clk
    Path Type: min
                                            0.0126   slack (MET)

