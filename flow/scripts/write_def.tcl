# DEF of a database, for an extraction outside the router
read_db $::env(DEF_DB)
write_def $::env(DEF_OUTPUT)
