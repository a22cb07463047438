# the plugin is built on first use
set plugin [file join [pwd] build buffers yosys clock_gate_to_enable.so]
exec make -s -C flow/yosys >@ stdout 2>@ stderr

yosys plugin -i $plugin
yosys proc
yosys clock_gate_to_enable
