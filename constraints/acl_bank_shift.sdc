# scan_en reaches the bank from a register of the top, so shift and capture differ only at the top
source [file join [file dirname [info script]] acl_bank_test.tcl]
