# Raises the load on the first output by 1 fF, as an edit made after the manifest would.
!done && $1 == "set_load" { sub(/ 5\.0000 /, " 6.0000 "); done = 1 }
{ print }
