group,instance,cell,function,pins
spare_r3c2,spare_r3c2_inv_a,sg13g2_inv_1,window 3 tap,A=u_detector.window_open[3];Y=eco_window_3_n
spare_r3c2,spare_r3c2_inv_b,sg13g2_inv_4,window 3 tap,A=eco_window_3_n;Y=eco_window_3
spare_r3c2,spare_r3c2_nand_a,sg13g2_nand2_1,STATUS bit 15 open window,A=eco_window_3;B=code_enable[3];Y=eco_open_3_n
spare_r3c2,spare_r3c2_buf,sg13g2_buf_8,STATUS bit 15 open window,A=eco_open_3_n;X=eco_open_3_nb
spare_r2c3,spare_r2c3_buf,sg13g2_buf_8,window 2 tap,A=u_detector.window_open[2];X=eco_window_2
spare_r2c3,spare_r2c3_nor_b,sg13g2_nor2_1,STATUS bit 13 open window,A=_29485_;B=_29548_;Y=eco_open_1
spare_r2c3,spare_r2c3_inv_b,sg13g2_inv_4,ID bit 4 revision,A=_22539_;Y=eco_revision_n
spare_r2c3,spare_r2c3_nor_a,sg13g2_nor2_1,ID bit 4 revision,A=eco_revision_n;B=_21751_;Y=eco_read_4
spare_r2c2,spare_r2c2_buf,sg13g2_buf_8,STATUS decode tap,A=net12610;X=eco_status_select
spare_r2c2,spare_r2c2_nor_a,sg13g2_nor2_1,STATUS bit 12 open window,A=_29590_;B=_29643_;Y=eco_open_0
spare_r2c2,spare_r2c2_nand_a,sg13g2_nand2_1,STATUS bit 12 select,A=eco_status_select;B=eco_open_0;Y=eco_status_0_n
spare_r2c2,spare_r2c2_inv_b,sg13g2_inv_4,STATUS bit 12 select,A=eco_status_0_n;Y=eco_status_0
spare_r2c2,spare_r2c2_nor_b,sg13g2_nor2_1,STATUS bit 12 select,A=_22285_;B=eco_status_0;Y=eco_read_12_n
spare_r2c2,spare_r2c2_nand_b,sg13g2_nand2_1,STATUS bit 12 select,A=eco_read_12_n;B=eco_read_12_n;Y=eco_read_12
spare_r1c2,spare_r1c2_aoi,sg13g2_a21oi_1,STATUS bit 13 select,A1=eco_status_select;A2=eco_open_1;B1=_22256_;Y=eco_read_13_n
spare_r1c2,spare_r1c2_nand_b,sg13g2_nand2_1,STATUS bit 13 select,A=eco_read_13_n;B=eco_read_13_n;Y=eco_read_13
spare_r1c3,spare_r1c3_nand_b,sg13g2_nand2_1,STATUS bit 14 open window,A=eco_window_2;B=code_enable[2];Y=eco_open_2_n
spare_r1c3,spare_r1c3_mux,sg13g2_mux2_1,STATUS bit 14 select,A0=_22229_;A1=eco_open_2_n;S=eco_status_select;X=eco_read_14
spare_r1c1,spare_r1c1_mux,sg13g2_mux2_1,STATUS bit 15 select,A0=_22205_;A1=eco_open_3_nb;S=eco_status_select;X=eco_read_15
