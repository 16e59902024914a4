# SPARE GROUPS (release 1.3)
# A logic group type for each level, and at the top a repeater group where the top holds only buffers and
# inverters: cell, threshold-voltage tag and count. The reasons are in the Spare cells record.
# Every cell is LVT, the flops' own threshold voltage: a metal-only fix cannot change a cell's threshold voltage,
# and a spare reaches its logic over a longer wire than the cell that synthesis would have placed, so it takes
# the faster of the two flavours that the function mostly uses, at no cost to the SLVT share.
set spare_prefix spare_
set spare_mix [dict create \
  slice [dict create logic {
    DFFHQNx1 L 2
    INVx1 L 3 INVx2 L 1
    BUFx2 L 2 BUFx4f L 1
    NAND2x1 L 2 NOR2x1 L 2
    AND2x2 L 1 OR2x2 L 1
    AOI21x1 L 1 OAI21x1 L 1 AOI22x1 L 1 OAI22x1 L 1
    AO21x1 L 1 OA21x2 L 1
    XOR2x2 L 1 XNOR2x2 L 1
    MAJx2 L 1
  }] \
  top [dict create logic {
    DFFHQNx1 L 1
    INVx1 L 1
    BUFx2 L 1
    NAND2x1 L 1 NOR2x1 L 1
    OR2x2 L 1
    AOI21x1 L 1 OAI21x1 L 1
    AO21x1 L 1
    XOR2x2 L 1
  } repeaters {
    BUFx4f L 1
    INVx2 L 1
    NAND2x1 L 1 NOR2x1 L 1
  }]]

# Tie cells: one for every spare_tie_share spares of a group, at their centre.
set spare_tie_master TIELOx1_ASAP7_75t_L
set spare_tie_pin L
set spare_tie_share 4

# Grid and reach, in um (Manhattan): the grid puts every function cell within spare_grid_reach of a group point,
# and a function cell further than spare_reach from every group's centre stops the stage.
set spare_grid_reach 26.0
set spare_reach 30.0
set spare_track_weight 3.0 ;# cost of one taken M2 track above a site, against one um of distance at 0.5
set spare_window 8.0       ;# um across which a spare looks for a site, widened where none fits
