# Points the first input delay at a port that the block does not have.
!done && $1 == "set_input_delay" { sub(/get_ports \{[^}]*\}/, "get_ports {w_job_tdata[200]}"); done = 1 }
{ print }
