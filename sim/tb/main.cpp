#include <cstdio>
#include <cstdlib>

#include "bench.h"

#ifdef TB_LANES
#include "Vtb_top__Dpi.h"
#endif

static tb::Bench *bench;

#ifdef TB_LANES
void tb_gather(int lane, int token)
{
    bench->board.gather(lane, uint32_t(token), bench->kernel.now());
}

void tb_extract(int lane, int token, int exception, const svBitVecVal *fields)
{
    bench->board.extract(lane, uint32_t(token), exception, fields, bench->kernel.now());
}

void tb_verdict(int lane, int token, int kind, int action, int rule, int exception)
{
    bench->board.verdict(lane, uint32_t(token), kind, action, rule, exception, bench->kernel.now());
}
#endif

static std::string plusarg(VerilatedContext &context, const std::string &name, const std::string &fallback)
{
    std::string match = context.commandArgsPlusMatch((name + "=").c_str());
    if (match.empty())
        return fallback;
    return match.substr(name.size() + 2);
}

int main(int argc, char **argv)
{
    VerilatedContext context;
    context.commandArgs(argc, argv);
    tb::Options options;
    options.scenario = plusarg(context, "scenario", "short");
    options.frames_dir = plusarg(context, "frames", "");
    options.image_path = plusarg(context, "image", "");
    options.second_image_path = plusarg(context, "image2", "");
    options.sets = plusarg(context, "sets", "");
    options.seed = uint32_t(std::strtoul(plusarg(context, "seed", "1").c_str(), nullptr, 0));
    options.full_load = plusarg(context, "load", "sparse") == "full";
    options.sck_mhz = std::strtod(plusarg(context, "sck_mhz", "50").c_str(), nullptr);
    options.duration_us = std::strtoull(plusarg(context, "duration_us", "0").c_str(), nullptr, 0);
    options.frames_per_port = std::atoi(plusarg(context, "frames_per_port", "0").c_str());
    options.abort_clocks = std::atoi(plusarg(context, "abort_clocks", "15").c_str());
    options.offset_ppm = std::strtod(plusarg(context, "offset_ppm", "15000").c_str(), nullptr);
    options.rejoin_limit_us = std::strtoull(plusarg(context, "rejoin_limit_us", "1000").c_str(), nullptr, 0);

    tb::checks.print_limit = std::strtoull(plusarg(context, "fail_lines", "200").c_str(), nullptr, 0);
    tb::Bench instance(&context, options);
    bench = &instance;
    instance.board.verbose = plusarg(context, "verbose", "0") != "0";
    if (!instance.kernel.set_precision(context.timeprecision())) {
        std::printf("FAIL time precision is 1e%d s, the harness needs 1 ps or finer\n0 passed, 1 failed\n",
                    context.timeprecision());
        return 1;
    }
    int result = tb::run_scenario(instance);
    instance.top->final();
#if VM_COVERAGE
    context.coveragep()->write(plusarg(context, "coverage", "coverage.dat").c_str());
#endif
    return result;
}
