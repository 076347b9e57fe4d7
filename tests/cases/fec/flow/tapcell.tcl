# Rows cut around the SRAMs

# IHP SG13G2 has no tap or endcap cells. A 2 um halo keeps cells off the SRAM's pin edge.
cut_rows -halo_width_x 2 -halo_width_y 2
