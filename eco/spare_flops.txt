eco1_spare_0_0_flop
eco1_spare_0_1_flop
eco1_spare_0_2_flop
eco1_spare_0_3_flop
eco1_spare_0_4_flop
eco1_spare_1_0_flop
eco1_spare_1_1_flop
eco1_spare_1_2_flop
eco1_spare_1_3_flop
eco1_spare_1_4_flop
eco1_spare_2_0_flop
eco1_spare_2_1_flop
eco1_spare_2_2_flop
eco1_spare_2_3_flop
eco1_spare_2_4_flop
eco1_spare_3_0_flop
eco1_spare_3_1_flop
eco1_spare_3_2_flop
eco1_spare_3_3_flop
eco1_spare_3_4_flop
eco1_spare_4_0_flop
eco1_spare_4_1_flop
eco1_spare_4_2_flop
eco1_spare_4_3_flop
eco1_spare_4_4_flop
eco1_spare_5_0_flop
eco1_spare_5_1_flop
eco1_spare_5_2_flop
eco1_spare_5_3_flop
eco1_spare_5_4_flop
eco1_spare_6_0_flop
eco1_spare_6_1_flop
eco1_spare_6_2_flop
eco1_spare_6_3_flop
eco1_spare_6_4_flop
eco1_spare_7_0_flop
eco1_spare_7_1_flop
eco1_spare_7_2_flop
eco1_spare_7_3_flop
eco1_spare_7_4_flop
eco1_spare_8_0_flop
eco1_spare_8_1_flop
eco1_spare_8_2_flop
eco1_spare_8_3_flop
eco1_spare_8_4_flop
eco1_spare_9_0_flop
eco1_spare_9_1_flop
eco1_spare_9_2_flop
eco1_spare_9_3_flop
eco1_spare_9_4_flop
