# NEW LOGIC
set eco_setup_margin 0.0         ;# ps; the repair itself keeps about 1% of the period for the wires
# Just under 0: at 0 the hold repair still pads every end that meets hold narrowly, which put 358
# buffers on the frozen logic's scan paths.
set eco_hold_margin -0.01        ;# ps

# SPARE CELLS
set spare_columns 10
set spare_rows 5
set spare_cells {
  nand2_0 NAND2x1_ASAP7_75t_L nand2_1 NAND2x1_ASAP7_75t_L
  nor2_0 NOR2x1_ASAP7_75t_L nor2_1 NOR2x1_ASAP7_75t_L
  inv_0 INVx1_ASAP7_75t_L inv_1 INVx1_ASAP7_75t_L
  aoi21 AOI21x1_ASAP7_75t_L oai21 OAI21x1_ASAP7_75t_L
  buf BUFx2_ASAP7_75t_L flop SDFHx1_ASAP7_75t_L
}
set spare_tie TIELOx1_ASAP7_75t_L

# CORE TREE LOADS
# New registers a leaf buffer may take: clk_reg has only 14 leaves for its 80 new registers.
set new_sinks_per_leaf {clk_mc 4 clk_mac 4 clk_reg 8}
set new_enable_pins_per_leaf 8      ;# new SE pins on one net of the scan enable tree

# PHY-FACING ARRIVALS
set arrival_tolerance 0.01       ;# ps, a register moved further than this against release 1.0
