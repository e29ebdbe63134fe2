# ============================================================================
# interfaces.sdc: cclk and lclk port budgets of func and capture
# ============================================================================

# Budgets count from the mean clock arrival at the registers, which the mode
# file has taken into cclk_outside and lclk_outside.

# ----------------------------------------------------------------------------
# cclk interfaces
# ----------------------------------------------------------------------------
# Primitive intake
set_input_delay  {*}$cclk_outside -max 425 $prim_inputs
set_input_delay  {*}$cclk_outside -min 0   $prim_inputs
set_output_delay {*}$cclk_outside -max 425 $prim_outputs
set_output_delay {*}$cclk_outside -min 0   $prim_outputs

# Attribute output
set_input_delay  {*}$cclk_outside -max 470 $attr_inputs
set_input_delay  {*}$cclk_outside -min 0   $attr_inputs
set_output_delay {*}$cclk_outside -max 470 $attr_outputs
set_output_delay {*}$cclk_outside -min 0   $attr_outputs

# Export bus
set_input_delay  {*}$cclk_outside -max 520 $exp_inputs
set_input_delay  {*}$cclk_outside -min 0   $exp_inputs
set_output_delay {*}$cclk_outside -max 520 $exp_outputs
set_output_delay {*}$cclk_outside -min 0   $exp_outputs

# ----------------------------------------------------------------------------
# lclk interfaces
# ----------------------------------------------------------------------------
# Link transmit
set_input_delay  {*}$lclk_outside -max 400 $ltx_inputs
set_input_delay  {*}$lclk_outside -min 0   $ltx_inputs
set_output_delay {*}$lclk_outside -max 400 $ltx_outputs
set_output_delay {*}$lclk_outside -min 0   $ltx_outputs

# Link receive
set_input_delay  {*}$lclk_outside -max 400 $lrx_inputs
set_input_delay  {*}$lclk_outside -min 0   $lrx_inputs
set_output_delay {*}$lclk_outside -max 400 $lrx_outputs
set_output_delay {*}$lclk_outside -min 0   $lrx_outputs
