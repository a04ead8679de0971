instance,pin,net,function
spare_g15_nor2_0,A,_13369_,flush busy
spare_g15_nor2_0,B,_13372_,flush start
spare_g15_nor2_0,Y,r12_flush_idle,STATUS bit 2 at 0
spare_g15_nor2_1,A,_13391_,snapshot busy
spare_g15_nor2_1,B,_13394_,snapshot start
spare_g15_nor2_1,Y,r12_snapshot_idle,STATUS bit 3 at 0
spare_g15_ao22,A1,net19,address bit 2 (FLUSH)
spare_g15_ao22,A2,r12_flush_idle,
spare_g15_ao22,B1,_13276_,address bit 2 at 0 (SNAPSHOT)
spare_g15_ao22,B2,r12_snapshot_idle,
spare_g15_ao22,Y,r12_target_idle,busy bit of the addressed register at 0
spare_g15_nand2_0,A,_00300_,core reset bit at 0
spare_g15_nand2_0,B,r12_target_idle,
spare_g15_nand2_0,Y,r12_error_cause,core in reset or register busy
_65227_,D,r12_error_cause,ERROR decision (was the core reset bit alone)
spare_g15_nand2_1,A,_13325_,read taken
spare_g15_nand2_1,B,_13308_,STATUS addressed
spare_g15_nand2_1,Y,r12_status_read_n,
spare_g08_nand2_0,A,_13371_,write phase with odd word and bits 9:8 at 0
spare_g08_nand2_0,B,_13314_,word bits 7:4 at 0
spare_g08_nand2_0,Y,r12_status_write_upper_n,
spare_g08_nand2_1,A,_09518_,word bit 3 at 0
spare_g08_nand2_1,B,_09516_,word bit 1 at 0
spare_g08_nand2_1,Y,r12_status_write_lower_n,
spare_g08_nor2_0,A,r12_status_write_upper_n,
spare_g08_nor2_0,B,r12_status_write_lower_n,
spare_g08_nor2_0,Y,r12_status_write_word,STATUS write but for word bit 2
spare_g08_inv2_0,A,net57,write data bit 5
spare_g08_inv2_0,Y,r12_hwdata5_n,
spare_g08_nor2_1,A,_09517_,word bit 2 at 0
spare_g08_nor2_1,B,r12_hwdata5_n,
spare_g08_nor2_1,Y,r12_clear_data,word bit 2 and data bit 5
spare_g22_aoi22,A1,r12_status_write_word,
spare_g22_aoi22,A2,r12_clear_data,
spare_g22_aoi22,B1,spare_g22_sdf_0_scan_qn,write_refused at 0
spare_g22_aoi22,B2,spare_g22_sdf_0_scan_qn,
spare_g22_aoi22,Y,r12_refused_kept,write_refused and no clearing write
spare_g22_nand2_0,A,r12_refused_kept,
spare_g22_nand2_0,B,net1031,fabric reset at 0
spare_g22_nand2_0,Y,r12_refused_hold_n,
spare_g22_nand2_1,A,_38493_,ahb_hreadyout next state (0 starts an ERROR)
spare_g22_nand2_1,B,r12_refused_hold_n,
spare_g22_nand2_1,Y,r12_write_refused_next,
spare_g22_sdf_0,D,r12_write_refused_next,write_refused (was tied low)
spare_g22_nor2_0,A,r12_status_read_n,
spare_g22_nor2_0,B,r12_refused_hold_n,
spare_g22_nor2_0,Y,r12_status_read_bit5,
spare_g22_ao22,A1,_13451_,ahb_hrdata[5] next state in revision 1
spare_g22_ao22,A2,_13451_,
spare_g22_ao22,B1,r12_status_read_bit5,
spare_g22_ao22,B2,r12_status_read_bit5,
spare_g22_ao22,Y,r12_read_bit5,
u_ahb.ahb_hrdata[5]$_SDFFE_PP0P_,D,r12_read_bit5,STATUS bit 5 read
spare_g08_ao22,A1,_13352_,read value bit 1 in revision 1
spare_g08_ao22,A2,_13352_,
spare_g08_ao22,B1,_13310_,ID addressed
spare_g08_ao22,B2,_13310_,
spare_g08_ao22,Y,r12_read_bit1,
_41134_,A1,r12_read_bit1,ID bit 1 now 1
_41089_,E,_13309_,ID bit 0 now 0: CONTROL in place of ID
