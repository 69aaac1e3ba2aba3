# The fetch strip between an SRAM and its tile is narrow, so the row halo stays small.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x 0.5 -halo_width_y 0.54
