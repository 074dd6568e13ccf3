#include "oracle.h"

#include "ipf_model.h"

namespace tb {

class ModelOracle : public Oracle {
public:
    bool available() const override { return true; }

    void load_bank(int bank, const TableImage &image) override
    {
        banks_[bank].words = image.words;
        loaded_[bank] = true;
    }

    bool evaluate(int bank, int port, const Bytes &frame, Expected *result) override
    {
        if (bank < 0 || bank > 1 || !loaded_[bank])
            return false;
        ipf::Result model = ipf::evaluate(banks_[bank], port, frame.data(), frame.size());
        result->exception = model.exception;
        for (int slot = 0; slot < 24; slot++)
            result->fields[slot] = model.fields[slot];
        result->kind = model.kind;
        result->action = model.action;
        result->rule = model.rule;
        result->path_length = int(model.path.size());
        result->ecc_corrected = model.ecc_corrected;
        result->ecc_double = model.ecc_double;
        return true;
    }

private:
    ipf::Image banks_[2];
    bool loaded_[2] = {false, false};
};

std::unique_ptr<Oracle> make_oracle() { return std::unique_ptr<Oracle>(new ModelOracle); }

}
