# One memory left off its supply

set block [ord::get_db_block]
[[$block findInst u_pair_buf.u_bank_0.u_macro] findITerm VDDARRAY!] disconnect
