func	slow	setup	u_ring_node.ring_o_data[2]$_DFF_PP0_/D
func	fast	hold	u_ring_node.ring_o_data[2]$_DFF_PP0_/D
shift	slow	setup	u_ring_node.ring_o_data[2]$_DFF_PP0_/D
shift	fast	hold	u_ring_node.ring_o_data[2]$_DFF_PP0_/D
