// ============================================================================
// indore_vfe_probe_pkg.sv: state shared by the testbench and its probes
// ============================================================================
`timescale 1ns/1ps

package indore_vfe_probe_pkg;

  // IRQ_STATUS checker
  int irq_checkers = 0;
  int irq_races [5] = '{0, 0, 0, 0, 0};

  // Clock gates and the rule for the edge that ends the current cycle
  localparam int GATE_WORD       = 0;
  localparam int GATE_SHADOW     = 1;
  localparam int GATE_COLUMN     = 2;
  localparam int GATE_NORMALIZER = 3;
  localparam int GATE_RETURN     = 4;
  localparam int GATE_OTHER      = 5;
  localparam int GATE_KINDS      = 6;
  localparam int CONFIG_WORDS    = 69;

  localparam int SHUT   = 0;
  localparam int PASS   = 1;
  localparam int EITHER = 2;
  localparam int REPORT = 3;

  typedef struct {
    int kind;
    int cycle;
  } gate_event_t;

  bit          gate_checks_on = 1'b0;
  int          gate_rule [GATE_KINDS] = '{EITHER, EITHER, EITHER, EITHER, EITHER, EITHER};
  int          host_write_word = -1;
  int          host_cycle = 0;
  int          core_cycle = 0;
  int          gates_bound [GATE_KINDS] = '{0, 0, 0, 0, 0, 0};
  bit          word_gates [CONFIG_WORDS];
  string       gate_faults [$];
  gate_event_t gate_events [$];

  function automatic int find(input string text, input string part);
    for (int index = 0; index + part.len() <= text.len(); index++)
      if (text.substr(index, index + part.len() - 1) == part) return index;
    return -1;
  endfunction

  // The number that follows part, as in g_fbias[12]
  function automatic int number_after(input string text, input string part);
    int at;
    int value;
    at = find(text, part);
    if (at < 0) return -1;
    value = 0;
    for (int index = at + part.len(); index < text.len(); index++) begin
      if (text[index] < 8'h30 || text[index] > 8'h39) break;
      value = value * 10 + (text[index] - 8'h30);
    end
    return value;
  endfunction

  // Gate kind, and configuration word for a register-word gate, from the
  // cell's path, which RTL and netlists share.
  function automatic void gate_kind(input string name, output int kind, output int word);
    word = -1;
    kind = GATE_OTHER;
    if (find(name, "u_register_file.") >= 0) begin
      if (find(name, "g_fweight[") >= 0)             word = number_after(name, "g_fweight[");
      else if (find(name, "g_lweight[") >= 0)        word = 32 + number_after(name, "g_lweight[");
      else if (find(name, "g_fbias[") >= 0)          word = 34 + number_after(name, "g_fbias[");
      else if (find(name, "u_clock_gate_lbias") >= 0)  word = 50;
      else if (find(name, "u_clock_gate_fshift") >= 0) word = 51;
      else if (find(name, "g_mshift[") >= 0)         word = 52 + number_after(name, "g_mshift[");
      else if (find(name, "u_clock_gate_lshift") >= 0) word = 68;
      if (word >= 0 && word < CONFIG_WORDS) begin
        kind = GATE_WORD;
        word_gates[word] = 1'b1;
      end
    end
    else if (find(name, "u_shadow.") >= 0)                      kind = GATE_SHADOW;
    else if (find(name, "u_matrix.g_column[") >= 0)             kind = GATE_COLUMN;
    else if (find(name, "u_normalizer.") >= 0)                  kind = GATE_NORMALIZER;
    else if (find(name, "u_sequencer.u_clock_gate_return") >= 0) kind = GATE_RETURN;
  endfunction

  function automatic void judge_gate(input int kind, input int word, input bit passed, input string name);
    int          rule;
    int          cycle;
    gate_event_t opened;
    if (kind == GATE_WORD) begin
      rule  = (host_write_word == word) ? PASS : SHUT;
      cycle = host_cycle;
    end else begin
      rule  = gate_rule[kind];
      cycle = core_cycle;
    end
    if (rule == SHUT && passed)
      gate_faults.push_back($sformatf("%s passed the edge after cycle %0d, which it must hold", name, cycle));
    if (rule == PASS && !passed)
      gate_faults.push_back($sformatf("%s held the edge after cycle %0d, which it must pass", name, cycle));
    if (rule == REPORT && passed) begin
      opened.kind  = kind;
      opened.cycle = cycle;
      gate_events.push_back(opened);
    end
  endfunction

endpackage
