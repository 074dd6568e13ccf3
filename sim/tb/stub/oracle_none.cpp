#include "oracle.h"

namespace tb {

class NoOracle : public Oracle {
public:
    bool available() const override { return false; }
    void load_bank(int, const TableImage &) override {}
    bool evaluate(int, int, const Bytes &, Expected *) override { return false; }
};

std::unique_ptr<Oracle> make_oracle() { return std::unique_ptr<Oracle>(new NoOracle); }

}
