# Functional constraints with 100 ps more wire delay to every bank's clock pin
# alone, so that only macro clock pins arrive late; scripts/report_clocks.py
# must report the bqm region over the insertion target
# expect: clk_core bqm insertion [0-9.]+ ps
source constraints/fossano_onu_func.sdc

foreach pin [get_pins u_us_bqm.g_bank*.u_bank.u_macro/clk] {
  set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  set_assigned_delay -net -from $driver -to $pin 100
}
