# Database to DEF

read_db $::env(LEVEL_DB)
write_def $::env(LEVEL_DEF)
