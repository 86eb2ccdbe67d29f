# Bad change list: the output of a logic cell moved
instance	pin	old_net	new_net	reason
_073002_	Y	_030706_	rev2_read_value_9	an inverter of the read path driving another net
