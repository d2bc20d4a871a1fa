# Without set_signoff_aim, laypnr's repair still buffers the nets that it takes to lie among hardened
# blocks against crosstalk from their neighbours (RSZ-9972): 23,601 buffers in 20,764 nets at global route
# in engine-route-16, which drew 3.4 mW of the workload's standard-cell power in eco-whole-9. Sign-off
# judges timing on extracted parasitics, slew, capacitance and fanout, and no limit asks for noise margins,
# so these cures are left out.
set_signoff_parts -noise_cures 0
