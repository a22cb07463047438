# the plugin is built on first use
# at the path given here, whatever BUILD the calling make passes down
set plugin_dir [file join [pwd] build buffers yosys]
set plugin [file join $plugin_dir clock_gate_to_enable.so]
exec make -s -C flow/yosys BUILD=$plugin_dir >@ stdout 2>@ stderr

yosys plugin -i $plugin
yosys proc
yosys clock_gate_to_enable
