// Hysteresis terms of the evaluator's select on the routed database. Each
// port is named after the base net that it joins: the savings, the
// existence and area terms and the old area as the frozen synthesis left
// them, and choose_valid and choose_second, whose drivers are replaced.
// A bit that synthesis never formed is rebuilt from the two nets of its
// last XOR stage.
module rfu_eval_hysteresis_select (
  input  logic _057126_, _056967_, _056969_, _056955_, _056900_, _056938_,
  input  logic _056940_, _056928_, _056747_, _056903_, _057133_, _057204_,
  input  logic _057209_, _057240_, _057235_, _057194_, _057200_, _057187_,
  input  logic _057120_,
  input  logic _057264_, _056966_, _056971_, _056950_, _056947_, _056934_,
  input  logic _057134_, _056650_, _056919_, _056916_, _056994_, _057211_,
  input  logic _057208_, _057239_, _057234_, _057193_, _057198_, _057188_,
  input  logic _057030_,
  input  logic _056346_, _056343_, _056341_, _056340_, _056339_, _056337_,
  input  logic _056335_,
  input  logic _057025_, _056373_, _056384_, _056411_, _057267_,
  output logic choose_valid,
  output logic choose_second
);

  // Savings, bits 23 to 7
  logic [23:7] saving0;
  logic [23:7] saving1;

  assign saving0 = {~_057120_, ~_057187_, ~_057200_, ~_057194_, ~_057235_, _057240_,
                      ~_057209_, ~_057204_, ~_057133_, _056747_ ^ _056903_, ~_056928_,
                      ~_056940_, _056900_ ^ _056938_, ~_056955_, ~_056969_, ~_056967_,
                      _057126_};
  assign saving1 = {_057030_, _057188_, _057198_, _057193_, _057234_, ~_057239_,
                      _057211_ ^ _057208_, _056916_ ^ _056994_, _056919_, _056650_,
                      _057134_, _056934_, _056947_, _056950_, _056971_, _056966_,
                      _057264_};

  // Old area
  logic [6:0] old_mantissa;
  logic       old_hidden;
  logic       old_infinite;

  assign old_mantissa = {_056335_, _056337_, _056339_, _056340_, _056341_, _056343_, _056346_};
  assign old_hidden = ~_057025_;
  assign old_infinite = ~_056373_;

  // Existence and area below the old one, per candidate
  logic [1:0] area_valid;

  assign area_valid = {~_056411_, ~_056384_};

  // Threshold old / 16
  logic [23:0] old_threshold;
  logic [1:0]  cand_valid;

  assign old_threshold = {4'd0, old_hidden, old_mantissa, 12'd0};

  assign cand_valid[0] = area_valid[0] & ~old_infinite & ({saving0, 7'd0} > old_threshold);
  assign cand_valid[1] = area_valid[1] & ~old_infinite & ({saving1, 7'd0} > old_threshold);

  // Choice. _057267_ is the second saving above the first with a finite old
  // area, which a valid second candidate now implies.
  assign choose_valid = |cand_valid;
  assign choose_second = cand_valid[1] & (~cand_valid[0] | _057267_);

endmodule
