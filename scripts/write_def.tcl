# DEF of a database, for checks that read the layout with KLayout
read_db $::env(DB)
write_def $::env(OUT)
