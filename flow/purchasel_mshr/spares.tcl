# Purchasel-MSHR top-level spare cells (ECO-ready base)

source $::env(PROJECT_DIR)/flow/common/spares.tcl
set ::spare_clock_port clk

# Spare mix of one cluster
# The top's logic is port and skid registers, round-robin arbiters and the
# crossbars' multiplexers, so a cluster holds two scan flops (LVT, as every
# flop of the top), OAI22 and AO22 for a multiplexer bit (the library has no
# mux), AND2 and AOI21 for an arbiter's grant terms, and XNOR2 for a compare,
# beside the inverters, buffers, NAND2 and NOR2 that any fix takes.
set ::spare_mix {
  INVx1_ASAP7_75t_R 2
  BUFx2_ASAP7_75t_R 2
  NAND2x1_ASAP7_75t_R 2
  NOR2x1_ASAP7_75t_R 1
  AND2x2_ASAP7_75t_R 1
  AOI21x1_ASAP7_75t_R 1
  OAI22x1_ASAP7_75t_R 1
  AO22x1_ASAP7_75t_R 1
  XNOR2x1_ASAP7_75t_R 1
  SDFHx1_ASAP7_75t_L 2
}

# Clusters by the registers of each unit, along the data flow: the port
# buffers and the request crossbar at the spine's west end, the bank request
# stages, the drain skids and the fan-out crossbar, the response buffers in
# the spine's west half, and the fill router, memory port and configuration
# at the east end. The response buffers' RAMs are left out of their pattern.
spare_clusters port {g_port*$_*} 4
spare_clusters request {g_request*$_*} 2
spare_clusters crossbar {u_crossbar*$_*} 2
spare_clusters drain {g_drain*$_*} 3
spare_clusters response {g_response*$_*} 4
spare_clusters fill {u_fill*$_*} 3
spare_clusters memory {u_memory*$_*} 2
spare_clusters config {u_config*$_*} 1
