# MEMORIES TO FLIP-FLOPS
# Left to synth, opt_mem drops the constant slot bit from the lane FIFO words and memory_share folds the 32 spill
# entries into two 384-bit words. memory_map then names each flip-flop by the new word and bit, and the RTL check
# pairs it with a different RTL bit of the same name. Mapping here, ahead of synth, keeps the indices as written.
memory_collect
memory_map
