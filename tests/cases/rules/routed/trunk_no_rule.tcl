# expect: rules/amo_slice/trunk_rule
# env: CHECK_LEVEL=amo_slice
# The non-default rule is taken off the clock port's own net.
set net [[[ord::get_db_block] findBTerm core_clk] getNet]
$net setNonDefaultRule NULL
