# DEF copy of a stage's database, for tools that cannot read it
read_db $::env(ODB)
write_def $::env(DEF)
