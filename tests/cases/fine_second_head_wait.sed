# ============================================================================
# fine_second_head_wait.sed : held fine record waits for a free FIFO head
# ============================================================================
s/^\(  assign fine_take *= fine_held && !peak_valid && !second_valid && !flush\);$/\1 \&\& !occupied[0];/
