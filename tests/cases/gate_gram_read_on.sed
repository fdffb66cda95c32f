# aoa_seq_gram.sv
s/assign busy = count != '0 || read_on /assign busy = count != '0 || !read_on /
