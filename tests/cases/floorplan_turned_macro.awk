# Turns the raw snapshot buffer back to R0, so that its pins face west.
/^ *- [^ ]*u_ingress[^ ]* fakeram_256x128 / { sub(/\) FN ;/, ") N ;") }
{ print }
