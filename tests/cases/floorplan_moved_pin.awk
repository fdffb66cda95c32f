# Moves e_job_tdata[5] four M4 tracks north, so that it no longer meets w_job_tdata[5].
/^ *- e_job_tdata\[5\] \+ NET/ { moving = 1 }
moving && /\+ (FIXED|PLACED) \(/ {
  match($0, /\( [0-9-]+ [0-9-]+ \)/)
  split(substr($0, RSTART + 2, RLENGTH - 4), xy, " ")
  $0 = substr($0, 1, RSTART - 1) "( " xy[1] " " (xy[2] + 192) " )" substr($0, RSTART + RLENGTH)
  moving = 0
}
{ print }
