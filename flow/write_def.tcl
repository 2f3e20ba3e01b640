# Chennai-GRE DEF for the layout picture

read_db $::env(GRE_INPUT)
write_def $::env(GRE_DEF)
