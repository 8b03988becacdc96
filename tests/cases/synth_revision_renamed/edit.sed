# Rename the tie-low cell of every revision bit
s/TIELOx1_ASAP7_75t_R u_tie_low/TIELOx1_ASAP7_75t_R u_tie_zero/
