# ==============================================================================
# route_rules.tcl : the router's further spacing rules (ROUTE_RULES_LEF)
# ==============================================================================
# Read before every detailed route: as the route stage's PRE_DETAIL_ROUTE_TCL
# hook, and by the fix stage and the ECO stage after they read their
# database. The rules are kept in the database that a stage writes.
read_rule_lef $::env(ROUTE_RULES_LEF)
