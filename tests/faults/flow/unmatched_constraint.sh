# Deliberate test fault: a misspelt port in the stream input delays
# expect: checks: constraints: .*probe_vaild

# Name a port that does not exist next to the real ones
sdc=constraints/hjt_slice_func.sdc
sed -i 's/^set stream_inputs \[get_ports {build_valid /set stream_inputs [get_ports {probe_vaild build_valid /' $sdc
grep -q 'probe_vaild' $sdc
