# Deliberate test fault: build_ready and probe_ready lose their output delays
# expect: checks: timing: (build|probe)_ready is unconstrained

# Drop both output delay lines of the stream readys
sdc=constraints/hjt_slice_func.sdc
before=$(wc -l < $sdc)
sed -i '/^set_output_delay .*\[get_ports {build_ready probe_ready}\]/d' $sdc
test $(( before - $(wc -l < $sdc) )) -eq 2
