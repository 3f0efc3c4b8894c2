#include "lm/loss.hpp"

#include <atomic>
#include <chrono>
#include <cmath>
#include <map>
#include <mutex>
#include <stdexcept>
#include <thread>

#include "lm/receiver.hpp"

namespace lm {

namespace {

using clock_type = std::chrono::steady_clock;

double seconds_since(clock_type::time_point start)
{
    return std::chrono::duration<double>(clock_type::now() - start).count();
}

std::map<std::string, int *> field_map(core_format &format)
{
    pilot_format &p = format.pilot;
    lms_format &l = format.lms;
    noise_format &n = format.noise;
    qr_format &q = format.qr;
    return {
        {"pilot.table_bits", &p.table_bits}, {"pilot.table_frac", &p.table_frac},
        {"pilot.table_width", &p.table_width}, {"pilot.phase_bits", &p.phase_bits},
        {"pilot.rate_frac", &p.rate_frac}, {"pilot.rate_width", &p.rate_width},
        {"pilot.slope_frac", &p.slope_frac}, {"pilot.slope_width", &p.slope_width},
        {"pilot.slope_rate_frac", &p.slope_rate_frac}, {"pilot.slope_rate_width", &p.slope_rate_width},
        {"pilot.norm_msb", &p.norm_msb}, {"pilot.cordic_width", &p.cordic_width},
        {"pilot.cordic_iterations", &p.cordic_iterations}, {"pilot.phase_kp_shift", &p.phase_kp_shift},
        {"pilot.phase_ki_shift", &p.phase_ki_shift}, {"pilot.slope_kp_shift", &p.slope_kp_shift},
        {"pilot.slope_ki_shift", &p.slope_ki_shift},
        {"lms.h_frac", &l.h_frac}, {"lms.h_width", &l.h_width}, {"lms.operand_frac", &l.operand_frac},
        {"lms.operand_width", &l.operand_width}, {"lms.predicted_width", &l.predicted_width},
        {"lms.error_width", &l.error_width}, {"lms.step_min", &l.step_min}, {"lms.step_max", &l.step_max},
        {"lms.threshold_first", &l.threshold_first}, {"lms.threshold_spacing", &l.threshold_spacing},
        {"noise.smooth_shift", &n.smooth_shift},
        {"qr.cordic_iterations", &q.cordic_iterations}, {"qr.cordic_frac", &q.cordic_frac},
        {"qr.cordic_width", &q.cordic_width}, {"qr.r_frac", &q.r_frac}, {"qr.r_width", &q.r_width},
        {"qr.w_frac", &q.w_frac}, {"qr.w_width", &q.w_width}, {"qr.sigma_frac", &q.sigma_frac},
        {"qr.sigma_width", &q.sigma_width}, {"qr.givens", &q.givens},
        {"qr.array_frac", &q.array_frac}, {"qr.array_width", &q.array_width},
        {"qr.coef_frac", &q.coef_frac},
    };
}

}

packet_seeds loss_seeds(uint64_t seed, int mode_index, int channel)
{
    const uint64_t base = mix_seed(mix_seed(seed, uint64_t(mode_index)), uint64_t(channel));
    return {mix_seed(base, 1), mix_seed(base, 2), mix_seed(base, 3)};
}

bool crossing(const std::vector<double> &snr_db, const std::vector<double> &per, double target, int count,
              double &snr)
{
    for (size_t i = 1; i < snr_db.size(); ++i) {
        if (per[i - 1] > target && per[i] <= target) {
            const double floor = 0.5 / count;
            const double a = std::log10(std::max(per[i - 1], floor));
            const double b = std::log10(std::max(per[i], floor));
            const double t = std::log10(target);
            snr = snr_db[i - 1] + (snr_db[i] - snr_db[i - 1]) * (a - t) / (a - b);
            return true;
        }
    }
    return false;
}

loss_result run_loss(const loss_config &config)
{
    const mode_params *mode = find_mode(config.mode_index);
    if (!mode || !mode->enabled) throw std::invalid_argument("run_loss: mode not in the table");

    loss_result result;
    result.points.resize(config.snr_db.size());
    for (size_t i = 0; i < config.snr_db.size(); ++i) {
        result.points[i].snr_db = config.snr_db[i];
        result.points[i].packets = config.channels;
    }

    const size_t jobs = config.snr_db.size() * size_t(config.channels);
    std::atomic<size_t> next{0};
    std::mutex lock;
    std::exception_ptr failure;
    const auto start = clock_type::now();

    auto worker = [&] {
        try {
            for (size_t job = next++; job < jobs; job = next++) {
                const size_t point = job / size_t(config.channels);
                const int channel = int(job % size_t(config.channels));
                channel_options options = config.channel;
                options.snr_db = config.snr_db[point];
                packet_air packet;
                make_packet(*mode, config.symbols, options, loss_seeds(config.seed, config.mode_index, channel), packet);

                bool fixed_error = false, float_error = false;
                double fixed_time = 0, float_time = 0;
                if (config.run_fixed) {
                    const auto t = clock_type::now();
                    fixed_error = run_fixed(config.format, *mode, packet).error;
                    fixed_time = seconds_since(t);
                }
                if (config.run_float) {
                    const auto t = clock_type::now();
                    float_error = run_float(config.format, *mode, packet).error;
                    float_time = seconds_since(t);
                }
                std::lock_guard<std::mutex> guard(lock);
                loss_point &p = result.points[point];
                p.fixed_errors += fixed_error;
                p.float_errors += float_error;
                p.fixed_seconds += fixed_time;
                p.float_seconds += float_time;
            }
        } catch (...) {
            std::lock_guard<std::mutex> guard(lock);
            failure = std::current_exception();
            next = jobs;
        }
    };

    std::vector<std::thread> pool;
    for (int t = 0; t < std::max(1, config.threads); ++t) pool.emplace_back(worker);
    for (std::thread &thread : pool) thread.join();
    if (failure) std::rethrow_exception(failure);
    result.wall_seconds = seconds_since(start);

    std::vector<double> fixed_per, float_per;
    for (const loss_point &p : result.points) {
        fixed_per.push_back(double(p.fixed_errors) / p.packets);
        float_per.push_back(double(p.float_errors) / p.packets);
    }
    if (config.run_fixed) result.fixed_found = crossing(config.snr_db, fixed_per, 0.1, config.channels, result.fixed_snr);
    if (config.run_float) result.float_found = crossing(config.snr_db, float_per, 0.1, config.channels, result.float_snr);
    return result;
}

bool set_format_field(core_format &format, const std::string &assignment)
{
    const size_t equals = assignment.find('=');
    if (equals == std::string::npos) return false;
    std::map<std::string, int *> fields = field_map(format);
    const auto found = fields.find(assignment.substr(0, equals));
    if (found == fields.end()) return false;
    *found->second = std::stoi(assignment.substr(equals + 1));
    return true;
}

std::vector<std::string> format_fields(const core_format &format)
{
    core_format copy = format;
    std::vector<std::string> list;
    for (const auto &entry : field_map(copy)) list.push_back(entry.first + "=" + std::to_string(*entry.second));
    return list;
}

}
