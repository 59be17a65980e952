# Lane metal fix of release 2.2 on the routed 2.1 lane

unit encoder

# Keep the six-bit code of an invalid EOF's D10 in symbol 1
gate enc_1 nand2 A=u_tx.u_output.out_fc_eof B=u_tx.u_output.out_data[8] Y=new_enc_1
gate enc_2 inv A=new_enc_1 Y=new_enc_2
gate enc_4 nor2 A=_05800_ B=new_enc_2 Y=new_enc_4
gate enc_3 inv A=new_enc_4 Y=new_enc_3
cut _18959_/B1 new_enc_2
cut _19363_/B1 new_enc_2
cut _19368_/B1 new_enc_2
cut _18966_/B1 new_enc_1
cut _18988_/B1 new_enc_1
cut _19351_/B1 new_enc_1
cut _18982_/A new_enc_3
cut _18994_/B new_enc_3
cut _19357_/B new_enc_3
cut _18944_/B new_enc_4
cut _19361_/B new_enc_4
cut _19365_/A new_enc_4

unit fifo_next_sof

# SOF codes of the entry behind the FIFO's head
gate nx_sof_1 nor2 A=net3170 B=net3178 Y=new_nx_sof_1
gate nx_sof_2 nand2 A=net3170 B=_10659_ Y=new_nx_sof_2
gate nx_sof_3 mux2 A0=new_nx_sof_1 A1=new_nx_sof_2 S=_10896_ X=new_nx_sof_3
gate nx_sof_4 nor2 A=net3179 B=new_nx_sof_3 Y=new_nx_sof_4
cut _24182_/B1 new_nx_sof_4
gate nx_sof_5 nand2 A=_10699_ B=_10659_ Y=new_nx_sof_5
gate nx_sof_6 nor2 A=_10897_ B=new_nx_sof_5 Y=new_nx_sof_6
gate nx_sof_7 nand2 A=_10816_ B=_10891_ Y=new_nx_sof_7
gate nx_sof_8 nand2 A=_10631_ B=_10577_ Y=new_nx_sof_8
gate nx_sof_9 nor2 A=new_nx_sof_7 B=new_nx_sof_8 Y=new_nx_sof_9
gate nx_sof_10 inv A=_10902_ Y=new_nx_sof_10
gate nx_sof_11 a21oi A1=new_nx_sof_6 A2=new_nx_sof_9 B1=new_nx_sof_10 Y=new_nx_sof_11
cut _24669_/A1 new_nx_sof_11

unit fifo_next_eof
# EOF codes of the entry behind the FIFO's head
gate nx_eof_1 nor2 A=_11396_ B=_11617_ Y=new_nx_eof_1
gate nx_eof_2 nor2 A=_11538_ B=_11205_ Y=new_nx_eof_2
gate nx_eof_3 nand2 A=new_nx_eof_1 B=new_nx_eof_2 Y=new_nx_eof_3
gate nx_eof_4 nor2 A=_10791_ B=_10865_ Y=new_nx_eof_4
gate nx_eof_15 inv A=net2854 Y=new_nx_eof_15
gate nx_eof_16 nand2 A=new_nx_eof_4 B=new_nx_eof_15 Y=new_nx_eof_16
gate nx_eof_5 o21ai A1=new_nx_eof_3 A2=new_nx_eof_16 B1=_11398_ Y=new_nx_eof_5
gate nx_eof_6 inv A=_11398_ Y=new_nx_eof_6
gate nx_eof_7 nand2 A=new_nx_eof_6 B=_10896_ Y=new_nx_eof_7
gate nx_eof_8 nand2 A=new_nx_eof_5 B=net3179 Y=new_nx_eof_8
gate nx_eof_9 mux2 A0=new_nx_eof_8 A1=new_nx_eof_7 S=net3178 X=new_nx_eof_9
gate nx_eof_10 nand2 A=_11038_ B=_10699_ Y=new_nx_eof_10
gate nx_eof_11 nor2 A=new_nx_eof_10 B=new_nx_eof_9 Y=new_nx_eof_11
gate nx_eof_12 nor2 A=_11159_ B=_11535_ Y=new_nx_eof_12
gate nx_eof_13 inv A=new_nx_eof_12 Y=new_nx_eof_13
gate nx_eof_14 nor2 A=new_nx_eof_13 B=_11534_ Y=new_nx_eof_14
cut _24735_/A1 new_nx_eof_11
cut _24735_/A2 new_nx_eof_14

unit fifo_in_sof

# SOF codes of the word entering the fill-word FIFO
#
# The late SOF term of byte 2 in 8'h54 to 8'h57 (_10104_) passes one spare.
gate in_sof_1 nand2 A=net2705 B=_09516_ Y=new_in_sof_1
gate in_sof_2 nand2 A=net2704 B=net2735 Y=new_in_sof_2
gate in_sof_3 and2 A=_10112_ B=new_in_sof_2 X=new_in_sof_3
gate in_sof_4 nand2 A=net2733 B=net2735 Y=new_in_sof_4
gate in_sof_5 nor2 A=new_in_sof_4 B=_10103_ Y=new_in_sof_5
gate in_sof_6 nand2 A=net2741 B=net2728 Y=new_in_sof_6
gate in_sof_7 nor2 A=new_in_sof_6 B=new_in_sof_1 Y=new_in_sof_7
gate in_sof_8 a21o A1=new_in_sof_5 A2=new_in_sof_7 B1=new_in_sof_3 X=new_in_sof_8
gate in_sof_9 a21oi A1=_10104_ A2=new_in_sof_1 B1=new_in_sof_8 Y=new_in_sof_9
cut _23253_/C new_in_sof_9

unit fifo_in_eof
# EOF codes of the word entering the fill-word FIFO
gate in_eof_1 nor2 A=_09985_ B=_10090_ Y=new_in_eof_1
gate in_eof_2 nor2 A=net2854 B=net2752 Y=new_in_eof_2
gate in_eof_3 nor2 A=_10027_ B=_10041_ Y=new_in_eof_3
gate in_eof_4 nand2 A=new_in_eof_1 B=_10126_ Y=new_in_eof_4
gate in_eof_5 nand2 A=new_in_eof_2 B=new_in_eof_3 Y=new_in_eof_5
gate in_eof_6 o21ai A1=new_in_eof_4 A2=new_in_eof_5 B1=_10101_ Y=new_in_eof_6
gate in_eof_7 inv A=_10101_ Y=new_in_eof_7
gate in_eof_8 nand2 A=new_in_eof_7 B=net2713 Y=new_in_eof_8
gate in_eof_9 nand2 A=new_in_eof_6 B=_09603_ Y=new_in_eof_9
gate in_eof_10 mux2 A0=new_in_eof_9 A1=new_in_eof_8 S=net2736 X=new_in_eof_10
gate in_eof_11 nand2 A=_10108_ B=net2733 Y=new_in_eof_11
gate in_eof_12 nor2 A=new_in_eof_11 B=new_in_eof_10 Y=new_in_eof_12
cut _23304_/A2 new_in_eof_12

unit classifier_sof

# SOF codes: D22.0 out, SOFi1 (8'h57) and SOFf (8'h58) in
gate rx_sof_1 nor2 A=u_rx.u_decoder.dword_data[16] B=u_rx.u_decoder.dword_data[21] Y=new_rx_sof_1
gate rx_sof_2 inv A=u_rx.u_decoder.dword_data[21] Y=new_rx_sof_2
gate rx_sof_3 nand2 A=u_rx.u_decoder.dword_data[16] B=new_rx_sof_2 Y=new_rx_sof_3
gate rx_sof_4 mux2 A0=new_rx_sof_1 A1=new_rx_sof_3 S=u_rx.u_decoder.dword_data[22] X=new_rx_sof_4
gate rx_b7 buf4 A=u_rx.u_decoder.dword_data[23] X=new_rx_b7
gate rx_sof_5 nor2 A=new_rx_b7 B=new_rx_sof_4 Y=new_rx_sof_5
cut _17608_/A2 new_rx_sof_5
gate rx_sof_6 nor2 A=_04467_ B=_04509_ Y=new_rx_sof_6
gate rx_sof_7 nand2 A=_04454_ B=_04466_ Y=new_rx_sof_7
gate rx_sof_8 inv A=new_rx_sof_7 Y=new_rx_sof_8
gate rx_sof_9 a21o A1=new_rx_sof_6 A2=new_rx_sof_8 B1=_04468_ X=new_rx_sof_9
cut _17608_/C1 new_rx_sof_9

unit classifier_eof
# EOF codes: EOFdt in, EOFni and EOFdti with D10.4 or D10.5 in byte 1
gate rx_eof_1 nor2 A=u_rx.u_decoder.dword_data[12] B=u_rx.u_decoder.dword_data[10] Y=new_rx_eof_1
gate rx_eof_2 nor2 A=u_rx.u_decoder.dword_data[8] B=_04446_ Y=new_rx_eof_2
gate rx_eof_3 nand2 A=u_rx.u_decoder.dword_data[11] B=u_rx.u_decoder.dword_data[9] Y=new_rx_eof_3
gate rx_eof_4 nand2 A=new_rx_eof_1 B=new_rx_eof_2 Y=new_rx_eof_4
gate rx_eof_5 nor2 A=new_rx_eof_4 B=new_rx_eof_3 Y=new_rx_eof_5
gate rx_eof_6 nor2 A=_04450_ B=_04519_ Y=new_rx_eof_6
gate rx_eof_7 inv A=new_rx_eof_6 Y=new_rx_eof_7
gate rx_eof_8 nand2 A=new_rx_eof_7 B=u_rx.u_decoder.dword_data[22] Y=new_rx_eof_8
gate rx_eof_9 o21ai A1=new_rx_eof_7 A2=new_rx_eof_5 B1=new_rx_b7 Y=new_rx_eof_9
gate rx_eof_10 mux2 A0=new_rx_eof_9 A1=new_rx_eof_8 S=u_rx.u_decoder.dword_data[21] X=new_rx_eof_10
gate rx_eof_11 inv A=new_rx_eof_10 Y=new_rx_eof_11
gate rx_eof_12 nand2 A=_04465_ B=u_rx.u_decoder.dword_data[20] Y=new_rx_eof_12
cut _17659_/B new_rx_eof_12
cut _17660_/A1 new_rx_eof_11
cut _17660_/A2 new_rx_eof_11
