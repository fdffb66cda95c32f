# Moves the register of e_res_tvalid 100 um west, away from its pin on the east edge.
/^UNITS DISTANCE MICRONS / { dbu = $4 }
/^ *- u_egress\.u_east\.out_valid\$[^ ]* [^ ]* .*\+ PLACED \(/ {
  match($0, /\( [0-9-]+ [0-9-]+ \)/)
  split(substr($0, RSTART + 2, RLENGTH - 4), xy, " ")
  $0 = substr($0, 1, RSTART - 1) "( " (xy[1] - 100 * dbu) " " xy[2] " )" substr($0, RSTART + RLENGTH)
}
{ print }
