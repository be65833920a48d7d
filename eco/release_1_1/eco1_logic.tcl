# ECO 1 as gates: the CONTROL register's bit, its AXI4-Lite decode and the gate that clears the
# compact flags of the instruction buffer's heads. Signals are found in the final top's routed database by the pins that
# carry them. flow/eco1_pick.tcl gives each gate the nearest free spare of its kind and writes the
# map that the ECO stage applies.
#
# Kinds: nand2, nor2, inv (A B, Y), ao22 (A1 A2 B1 B2, Y), dff (D, QN). An AO22 whose B pair stays
# tied low is an AND2. ASAP7's scan flop has QN alone, so the flops below are read inverted.
# Gates take their spares in the order written: the gates on the compact flags and the register at
# the core clock first, and the AXI4-Lite decode, on the clock of half the rate, last.

# Flops that the change reads
existing cwv_n        {u_axil_regs.core_write_valid$_SDFF_PP0_} QN
existing sel0_n       {u_axil_regs.core_write_select[0]$_DFFE_PP_} QN
existing sel1_n       {u_axil_regs.core_write_select[1]$_DFFE_PP_} QN
existing sel2_n       {u_axil_regs.core_write_select[2]$_DFFE_PP_} QN
existing data0_n      {u_axil_regs.core_write_data[0]$_DFFE_PP_} QN
existing arready_n    {u_axil_regs.axil_arready$_DFF_P_} QN

# The core reset of the core-domain registers, either polarity, from its tree
tree core_ready       {u_reset_sequencer.core_ready$_DFF_P_} QN inverted
tree core_ready_n     {u_reset_sequencer.core_ready$_DFF_P_} QN same

# A write's handshake, as the write_pending flop takes it (AXI reset included)
existing write_fire   {u_axil_regs.write_pending$_SDFF_PP0_} D

# The D logic of the flops whose next state changes
existing cwv_old      {u_axil_regs.core_write_valid$_SDFF_PP0_} D
existing wresp0_old   {u_axil_regs.write_resp[0]$_DFFE_PP_} D
existing wresp1_old   {u_axil_regs.write_resp[1]$_DFFE_PP_} D
existing rresp0_old   {u_axil_regs.axil_rresp[0]$_DFFE_PP_} D
existing rresp1_old   {u_axil_regs.axil_rresp[1]$_DFFE_PP_} D
existing rdata0_old   {u_axil_regs.axil_rdata[0]$_DFFE_PP_} D

port wstrb0  {axil_wstrb[0]}
port arvalid {axil_arvalid}
foreach bit {2 3 4 5 6 7 8 9 10 11} {
  port aw$bit "axil_awaddr\[$bit\]"
  port ar$bit "axil_araddr\[$bit\]"
}

# Compact flag of each warp's head entry, bit 89 of entry 0, cleared while the bit is set
# The flop's next state is taken AND the bit's complement, which the spare flop gives directly.
foreach warp {0 1 2 3 4 5 6 7} {
  set flop "u_issue_buffer.entry\[[expr {$warp * 180 + 89}]\]\$_DFFE_PP_"
  existing head${warp}_old $flop D
  gate head${warp}_new ao22 [list A1 head${warp}_old A2 off_n]
  drive $flop D head${warp}_new
}

# CONTROL.COMPACT_OFF
# A write reaches the core as core_write_valid with every select bit low. The flop loads bit 0 of
# the data then, holds otherwise, and clears while the core is in reset.
gate sel01       nand2 {A sel0_n B sel1_n}
gate write_any01 nor2  {A cwv_n B sel01}
gate control_we  ao22  {A1 write_any01 A2 sel2_n}
gate control_we_n inv  {A control_we}
gate next_n      ao22  {A1 control_we A2 data0_n B1 control_we_n B2 off_n}
gate next        nor2  {A next_n B core_ready_n}
gate off_n       dff   {D next}
gate off         inv   {A off_n}

# Read: bit 0 of the data while the core is out of reset, and OKAY, or SLVERR while the core is in
# reset, in place of DECERR. The read's port paths are the longest of the change, so they take
# their spares first. An AO22 with both inputs of a pair on one net is an OR with an AND term.
gate arvalid_n   inv   {A arvalid}
gate rfire       nor2  {A arready_n B arvalid_n}
gate rf_h2       ao22  {A1 rfire A2 ar_h2}
gate rfire7      ao22  {A1 rf_h2 A2 ar_h1}
gate ready_off   ao22  {A1 core_ready A2 off}
gate rdata0_new  ao22  {A1 rdata0_old A2 rdata0_old B1 rfire7 B2 ready_off}
gate rfire7_n    nand2 {A rf_h2 B ar_h1}
gate rresp0_new  ao22  {A1 rresp0_old A2 rfire7_n}
gate rready7_n   nand2 {A rfire7 B core_ready}
gate rresp1_new  ao22  {A1 rresp1_old A2 rready7_n}

# Write: the same responses, and the request to the core when byte 0 is written
gate wf_h2       ao22  {A1 write_fire A2 aw_h2}
gate wfire7_n    nand2 {A wf_h2 B aw_h1}
gate wresp0_new  ao22  {A1 wresp0_old A2 wfire7_n}
gate wfc         ao22  {A1 wf_h2 A2 core_ready}
gate wready7_n   nand2 {A wfc B aw_h1}
gate wresp1_new  ao22  {A1 wresp1_old A2 wready7_n}
gate wfcs        ao22  {A1 wfc A2 wstrb0}
gate wcontrol_n  nand2 {A wfcs B aw_h1}
gate cwv_old_n   inv   {A cwv_old}
gate cwv_new     nand2 {A cwv_old_n B wcontrol_n}

# Word 0x007 of each address: bits 11:5 low (h1) and bits 4:2 high (h2)
# The last AND of the two halves is taken into the response gates above, so that a flop's input is
# at most two gates from the slower half.
foreach side {aw ar} {
  gate ${side}_z1  nor2  [list A ${side}11 B ${side}10]
  gate ${side}_z2  nor2  [list A ${side}9 B ${side}8]
  gate ${side}_z3  nor2  [list A ${side}7 B ${side}6]
  gate ${side}_5n  inv   [list A ${side}5]
  gate ${side}_g1  nand2 [list A ${side}_z1 B ${side}_z2]
  gate ${side}_g2  nand2 [list A ${side}_z3 B ${side}_5n]
  gate ${side}_g3  nand2 [list A ${side}4 B ${side}3]
  gate ${side}_2n  inv   [list A ${side}2]
  gate ${side}_h1  nor2  [list A ${side}_g1 B ${side}_g2]
  gate ${side}_h2  nor2  [list A ${side}_g3 B ${side}_2n]
}

drive {u_axil_regs.core_write_valid$_SDFF_PP0_} D cwv_new
drive {u_axil_regs.write_resp[0]$_DFFE_PP_} D wresp0_new
drive {u_axil_regs.write_resp[1]$_DFFE_PP_} D wresp1_new
drive {u_axil_regs.axil_rresp[0]$_DFFE_PP_} D rresp0_new
drive {u_axil_regs.axil_rresp[1]$_DFFE_PP_} D rresp1_new
drive {u_axil_regs.axil_rdata[0]$_DFFE_PP_} D rdata0_new
