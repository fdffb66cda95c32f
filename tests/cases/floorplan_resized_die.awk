# Widens the die by one site, away from the frozen outline.
/^DIEAREA / { $7 = $7 + 54 }
{ print }
