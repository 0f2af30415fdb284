`verilator_config

// Scan inputs are stitched in after placement, so the RTL leaves them unread
lint_off -rule UNUSEDSIGNAL -file "*rtl/sardoal_cdp.sv" -match "*'scan_in'*"

// APB addresses are word addresses, so the byte offset is unread
lint_off -rule UNUSEDSIGNAL -file "*rtl/cdp_apb.sv" -match "*'paddr'[1:0]*"

// The histogram needs only lanes, fine times, the coarse low bits and the multiple tag of a record
lint_off -rule UNUSEDSIGNAL -file "*rtl/cdp_hist.sv" -match "*'pair_data'*"
