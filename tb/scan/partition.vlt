`verilator_config

// the four channels share one verilated model, which cuts the flat top's build from about six minutes
// to three
hier_block -module "eq_channel"
