# Bad change list: the pin is not on the net that the line names
instance	pin	old_net	new_net	reason
_073003_	B2	_030698_	rev2_read_value_9	bit 9's load mux, with bit 8's net named as its old net
