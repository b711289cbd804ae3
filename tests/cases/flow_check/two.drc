violation type: Short
	srcs: net:a net:b
	bbox = (1.0, 1.0) - (1.1, 1.1) on Layer M2
violation type: Metal Spacing
	srcs: net:c
	bbox = (2.0, 2.0) - (2.1, 2.1) on Layer M3
