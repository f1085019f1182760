# ============================================================================
# digest.tcl : text results of one stage's database
# ============================================================================

# The netlist and the DEF of a database, written for their hashes. They
# follow the database's content, where the database file itself may not.
read_db $::env(DIGEST_DB)
write_verilog $::env(DIGEST_OUT).v
write_def $::env(DIGEST_OUT).def
