`verilator_config

// Let the bench read the phase error, the tracker, the integral and the line average
public_flat_rd -module "link_chain" -var "phase_error"
public_flat_rd -module "link_chain" -var "track_valid"
public_flat_rd -module "genlock" -var "integral"
public_flat_rd -module "link_rx" -var "error_average"
public_flat_rd -module "link_rx" -var "average_ready"
