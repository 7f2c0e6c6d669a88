read_db $::env(INPUT)
write_def $::env(RESULT)
