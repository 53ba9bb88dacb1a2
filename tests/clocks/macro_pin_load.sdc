# Functional constraints with 200 fF more on every bank's clock net, which
# scripts/report_clocks.py must report as macro clock pins over the slew target
# at TT
# corner: TT
# expect: [0-9]+ macro clock pins over 60 ps of slew at TT
source constraints/fossano_onu_func.sdc

set_load 200 [get_nets -of_objects [get_pins u_us_bqm.g_bank*.u_bank.u_macro/clk]]
