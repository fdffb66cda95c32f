# Drops every timing group of the input scan_en, as a case analysis on it leaves the view.
/pin\("scan_en"\)/ { port = 1 }
port && /^ *timing\(\) *\{/ { skipping = 1; depth = 0 }
skipping {
  depth += gsub(/\{/, "{") - gsub(/\}/, "}")
  if (depth == 0)
    skipping = 0
  next
}
port && /^    \}/ { port = 0 }
{ print }
