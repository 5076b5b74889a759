# A tie cell abutting some kit cells (o21ai_0, and3_1) breaks npc.2 in the
# kit's rule deck, so every tie cell keeps one site clear on each side.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
