# SRAM slack, bad case: a macro input left untimed

# Cut every path into the write enables of the A banks, as a stray exception would
set_false_path -to [get_pins *u_bank_a*/we_in]
