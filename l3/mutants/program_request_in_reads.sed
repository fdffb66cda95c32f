# aoa_seq_program_pkg.sv
# the first angle request moved from program cycle 1,280 to 381, before the V reads end
# assertion: aoa: sequencer stall before its V reads are over
783s/^\(    39'h01903e0618, \)39'h01903e0618,/\139'h7411c48718,/
933s/^    39'h7411c48718,/    39'h01903e0618,/
