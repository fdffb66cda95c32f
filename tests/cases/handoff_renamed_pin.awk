# Renames e_res_tvalid in the abstract, so that its port list no longer matches the netlist's.
($1 == "PIN" || $1 == "END") && $2 == "e_res_tvalid" { sub(/e_res_tvalid/, "e_res_tvalid_b") }
{ print }
