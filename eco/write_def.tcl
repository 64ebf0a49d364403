# The placed ECO database as DEF, for the scratch route

read_db $::env(MCTF_ECO1_PLACED)
write_def [file rootname $::env(MCTF_ECO1_PLACED)].def
