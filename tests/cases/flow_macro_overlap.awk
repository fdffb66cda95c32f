# Moves the virtual snapshot regfile 10 um west, onto the south matrix macro.
/^ *- [^ ]*u_interp[^ ]* fakeregfile_64x64 \+ FIXED \(/ {
  match($0, /\( [0-9-]+ [0-9-]+ \)/)
  split(substr($0, RSTART + 2, RLENGTH - 4), xy, " ")
  $0 = substr($0, 1, RSTART - 1) "( " (xy[1] - 10000) " " xy[2] " )" substr($0, RSTART + RLENGTH)
}
{ print }
