# Takes the multiplexer out of the first Jacobi spare cluster, which leaves it incomplete.
/^ *- spare_jacobi_0_mux / { next }
{ print }
