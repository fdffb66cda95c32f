read_db $::env(PIN_DB)
if {$::env(PIN_CASE) ne ""} {
  source $::env(PIN_CASE)
}
source $::env(PIN_SCRIPT)
puts "pin script done"
