`verilator_config

// the start state is copied through the symbol table before the first eval, where read access is
// enough, and public_flat_rw would slow every run about fourfold
public_flat_rd -module "*" -var "*"
