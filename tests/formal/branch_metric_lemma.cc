// Branch metric product lemma, every operand pair

#include <cstdio>
#include "branch_metric_lemma_model.cc"

int main()
{
  cxxrtl_design::p_branch__metric__lemma lemma;
  unsigned long checked = 0;
  unsigned long prediction_failures = 0;
  unsigned long weight_failures = 0;

  // Sweep both 10-bit operands of each product shape
  for (unsigned first = 0; first < 1024; first++) {
    for (unsigned second = 0; second < 1024; second++) {
      lemma.p_coefficient.set<unsigned>(first);
      lemma.p_noise.set<unsigned>(second);
      lemma.p_q.set<unsigned>(first);
      lemma.p_weight.set<unsigned>(second);
      lemma.step();
      checked++;

      // Report the first few failures of each shape
      if (!lemma.p_prediction__holds.get<bool>() && prediction_failures++ < 4) {
        std::printf("prediction lemma fails: coefficient %d, noise %d\n",
                    first < 512 ? int(first) : int(first) - 1024, second < 512 ? int(second) : int(second) - 1024);
      }
      if (!lemma.p_weight__holds.get<bool>() && weight_failures++ < 4) {
        std::printf("weight lemma fails: q %u, weight %u\n", first, second);
      }
    }
  }

  std::printf("checked %lu operand pairs: prediction lemma %lu failures, weight lemma %lu failures\n",
              checked, prediction_failures, weight_failures);
  return (checked == 1024ul * 1024ul && prediction_failures == 0 && weight_failures == 0) ? 0 : 1;
}
