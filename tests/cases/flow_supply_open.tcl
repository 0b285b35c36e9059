# Bad input for the flow check: one cell's VDD pin taken off its net.
set victim [lindex [[ord::get_db_block] getInsts] 100]
[$victim findITerm VDD] disconnect
