#pragma once

#include <string>
#include <vector>

#include "bench.h"

namespace tb {

uint64_t line_rate_count(uint64_t duration_us, size_t length, int gap);
std::vector<Bytes> forwarded_at_length(Bench &bench, int port, size_t length);
bool settle(Bench &bench, uint64_t ingress_timeout);
bool first_tables(Bench &bench);
bool rejoin(Bench &bench, int port, uint64_t restart, uint64_t *rejoined);
Bytes deepest_shortest(Bench &bench, int port, size_t at_least, bool forwarded);

// scenarios of the statistics, mdio, sdram and capture units, the drift level and the lane load
bool run_unit_scenario(Bench &bench, const std::string &name);

// the latency sum of the Specification chapter at the testbench's core clock, for any frame and
// for a frame of one length
uint64_t latency_total_bound();
uint64_t latency_length_bound(size_t length);

// scenarios of the early window gather: cancels, clock stops, swaps and latency bounds
bool run_gather_scenario(Bench &bench, const std::string &name);

// the lane margin at 64 bytes with every phy 15,000 ppm fast, with the stage probes
bool run_margin_scenario(Bench &bench, const std::string &name);

}
