#pragma once

#include <string>
#include <vector>

#include "bench.h"

namespace tb {

uint64_t line_rate_count(uint64_t duration_us, size_t length, int gap);
std::vector<Bytes> forwarded_at_length(Bench &bench, int port, size_t length);
bool settle(Bench &bench, uint64_t ingress_timeout);
bool first_tables(Bench &bench);

// scenarios of the statistics, mdio, sdram and capture units, the drift level and the lane load
bool run_unit_scenario(Bench &bench, const std::string &name);

}
