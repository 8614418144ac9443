`verilator_config
// the bench's variables stay out of the activity file and are kept public, since Verilator 5.046 stops with an
// internal error in its localize step when the signals that they drive are traced
tracing_off -scope "bogda_pss_tb" -levels 1
public_flat_rw -module "bogda_pss_tb" -var "*"
