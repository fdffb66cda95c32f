# Makes the rising setup requirement of w_job_tdata[5] 20 ps larger than the flat design's.
/pin\("w_job_tdata\[5\]"\)/ { port = 1 }
port && /timing_type : setup_rising/ { setup = 1 }
setup && /rise_constraint/ { shifting = 1; print; next }
shifting && /values\(/ || shifting && /^ *"/ {
  line = $0
  out = ""
  while (match(line, /-?[0-9]+(\.[0-9]+)?/)) {
    out = out substr(line, 1, RSTART - 1) sprintf("%.2f", substr(line, RSTART, RLENGTH) + 20)
    line = substr(line, RSTART + RLENGTH)
  }
  print out line
  next
}
shifting && /}/ { shifting = 0; setup = 0; port = 0 }
{ print }
