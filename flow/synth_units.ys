# SYNTHESIS WITH THE HIERARCHY KEPT
hierarchy -check -top ddos_top
synth_ecp5 -top ddos_top -nowidelut -noflatten
check -assert
stat
