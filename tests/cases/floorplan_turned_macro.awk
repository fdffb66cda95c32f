# Turns the raw snapshot buffer to MY, so that its pins face east, away from the ingress.
/^ *- [^ ]*u_ingress[^ ]* fakeram_256x128 / { sub(/\) N ;/, ") FN ;") }
{ print }
