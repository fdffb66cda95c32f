# Drops the VDD pins of all instances from the VDD net.
/^ *- VDD .*\( \* VDD \)/ { sub(/\( \* VDD \) /, "") }
{ print }
