unexpected u_ahb_bridge.core_read_data[16]$_DFFE_PP_
unexpected u_ahb_bridge.core_read_data[17]$_DFFE_PP_
unexpected u_ahb_bridge.core_read_data[18]$_DFFE_PP_
unexpected u_ahb_bridge.core_read_data[19]$_DFFE_PP_
