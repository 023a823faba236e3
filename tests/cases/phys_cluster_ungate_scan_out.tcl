read_db $::env(CHECK_SOURCE_ODB)
set block [ord::get_db_block]

# The gate of scan_out[5] takes scan_en in place of test_mode, so the output
# would follow the chain in mission mode whenever scan_en is high.
set gate [$block findInst scan_out_gate_5]
set scan_en [[$block findBTerm scan_en] getNet]
[$gate findITerm B] disconnect
[$gate findITerm B] connect $scan_en
write_db $::env(CHECK_BAD_ODB)
