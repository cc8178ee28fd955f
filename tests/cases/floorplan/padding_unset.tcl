# Case: the clock-tree stage sets no padding before it legalizes.
# expect: padding_settings
# env: PRE_CTS_TCL=
