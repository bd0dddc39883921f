// ---------------------------------------------------------------------------
// rcp_cfg_err_checks.sv: clk_core cycle of STATUS.CFG_ERR, bound checks
// ---------------------------------------------------------------------------
`timescale 1ns / 1ps

// The flag is judged edge by edge against the interface specification, sections
// 3.2 and 4.2. A write is carried out at the clk_core edge at which a legal write
// loads its register. That edge is learnt from the legal CODE_LEN and SHIFT
// writes that change their register, as a fixed number of edges before the edge
// that raises the core's acknowledge, and it must be the same for all of them.
// An ignored CODE_LEN or SHIFT write must set the flag at that edge, and a STATUS
// write with bit 5 set must clear it there. The flag must be 0 at every edge at
// which the core's flip-flops take their reset values, from the third clk_core
// edge after rst_core_n falls to the fourth after it rises. A register port reset
// alone must leave it as it was. The flag changes at no other edge.
//
// The flag has no port, so the bind names the register itself. Edges are kept
// for the whole run and judged at its end, because the write edge is known only
// once a legal write has loaded.

package rcp_cfg_err_pkg;

  // pin state at the last clk_core edge
  bit core_reset_edge  = 1'b0;
  bit cfg_reset_window = 1'b0;
  bit pins_seen        = 1'b0;

endpackage

// ===========================================================================
// Reset pins
// ===========================================================================

module rcp_cfg_err_pins (
  input logic clk_core,
  input logic clk_cfg,
  input logic rst_core_n,
  input logic rst_cfg_n
);

  localparam int FIRST_RESET_EDGE  = 3;
  localparam int LAST_RESET_EDGE   = 4;
  localparam int CFG_RELEASE_EDGES = 5;

  int low_edges      = 0;
  int high_edges     = 0;
  int cfg_high_edges = 0;

  // The bench drives the pins between edges, so an edge sees each pin settled.
  always @(posedge clk_core) begin
    if (rst_core_n !== 1'b1) begin
      if (high_edges != 0) begin
        low_edges = 0;
      end
      high_edges = 0;
      low_edges++;
    end else begin
      high_edges++;
    end
    rcp_cfg_err_pkg::core_reset_edge = low_edges >= FIRST_RESET_EDGE
                                    && high_edges <= LAST_RESET_EDGE;
    rcp_cfg_err_pkg::cfg_reset_window = rst_cfg_n !== 1'b1 || cfg_high_edges < CFG_RELEASE_EDGES;
    rcp_cfg_err_pkg::pins_seen = 1'b1;
  end

  always @(posedge clk_cfg) begin
    cfg_high_edges = (rst_cfg_n === 1'b1) ? cfg_high_edges + 1 : 0;
  end

endmodule

bind komarno_rcp rcp_cfg_err_pins u_cfg_err_pins (
  .clk_core   (clk_core),
  .clk_cfg    (clk_cfg),
  .rst_core_n (rst_core_n),
  .rst_cfg_n  (rst_cfg_n)
);

// ===========================================================================
// Flag
// ===========================================================================

module rcp_cfg_err_check (
  input logic        clk,
  input logic        request_level,
  input logic        held_write,
  input logic [7:0]  held_addr,
  input logic [31:0] held_wdata,
  input logic        acknowledge_level,
  input logic [7:0]  cfg_code_len,
  input logic [3:0]  cfg_shift,
  input logic        cfg_err
);

  localparam logic [7:0] ADDR_STATUS   = 8'h01;
  localparam logic [7:0] ADDR_CODE_LEN = 8'h02;
  localparam logic [7:0] ADDR_SHIFT    = 8'h03;

  // a request takes about six edges from the core's accept to its acknowledge
  localparam int WINDOW = 16;

  localparam int ERRORS_SHOWN = 10;

  typedef enum int {
    OTHER,
    IGNORED,
    CLEARING,
    LEGAL_LEN,
    LEGAL_SHIFT
  } write_kind_t;

  typedef struct packed {
    logic       flag;
    logic       core_reset;
    logic       cfg_reset;
    logic [7:0] code_len;
    logic [3:0] shift;
  } edge_t;

  typedef struct {
    int          at;
    write_kind_t kind;
    bit          acknowledged;
    logic [31:0] data;
  } write_t;

  edge_t  history [$];
  real    edge_ns [$];
  write_t writes [$];
  real    posedge_ns = 0.0;
  bit     acknowledge_before = 1'b0;
  bit     request_before = 1'b0;
  bit     request_acknowledged = 1'b0;
  int     errors = 0;

  function automatic write_kind_t kind_of(logic [7:0] addr, logic [31:0] data);
    bit len_legal;
    len_legal = data[1:0] == 2'd0 && data[7:0] >= 8'd16 && data[7:0] <= 8'd128;
    if (addr == ADDR_CODE_LEN) begin
      return len_legal ? LEGAL_LEN : IGNORED;
    end else if (addr == ADDR_SHIFT) begin
      return data[3:0] <= 4'd10 ? LEGAL_SHIFT : IGNORED;
    end else if (addr == ADDR_STATUS && data[5]) begin
      return CLEARING;
    end
    return OTHER;
  endfunction

  function automatic logic [7:0] setting_at(int at, write_kind_t kind);
    return kind == LEGAL_LEN ? history[at].code_len : {4'd0, history[at].shift};
  endfunction

  function automatic bit reset_between(int first, int last);
    for (int at = first; at <= last; at++) begin
      if (history[at].core_reset) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic void miss(string text);
    errors++;
    if (errors <= ERRORS_SHOWN) begin
      $error("cfg_err: %s", text);
    end
  endfunction

  // record each edge
  always @(posedge clk) begin
    posedge_ns = $realtime;
  end

  always @(negedge clk) begin
    edge_t  now;
    write_t write;
    now.flag       = cfg_err;
    now.core_reset = rcp_cfg_err_pkg::core_reset_edge;
    now.cfg_reset  = rcp_cfg_err_pkg::cfg_reset_window;
    now.code_len   = cfg_code_len;
    now.shift      = cfg_shift;
    history.push_back(now);
    edge_ns.push_back(posedge_ns);

    // writes at the acknowledge, and those withdrawn before it
    write.at = history.size() - 1;
    write.kind = kind_of(held_addr, held_wdata);
    write.data = held_wdata;
    if (request_level === 1'b1 && !request_before) begin
      request_acknowledged = 1'b0;
    end
    if (acknowledge_level === 1'b1 && !acknowledge_before && held_write === 1'b1) begin
      write.acknowledged = 1'b1;
      writes.push_back(write);
    end else if (request_level !== 1'b1 && request_before && !request_acknowledged
                 && held_write === 1'b1) begin
      write.acknowledged = 1'b0;
      writes.push_back(write);
    end
    if (acknowledge_level === 1'b1) begin
      request_acknowledged = 1'b1;
    end
    acknowledge_before = acknowledge_level === 1'b1;
    request_before = request_level === 1'b1;
  end

  function automatic void judge();
    int first = -1;
    int delay = -1;
    int loads = 0;
    int sets = 0;
    int set_before = 0;
    int clears = 0;
    int clear_before = 0;
    int reset_clears = 0;
    int cfg_keeps = 0;
    int withdrawn = 0;
    int unjudged = 0;
    bit explained [];
    bit cleared_at [];

    // first core reset
    foreach (history[at]) begin
      if (history[at].core_reset) begin
        first = at;
        break;
      end
    end
    if (!rcp_cfg_err_pkg::pins_seen || first < 0) begin
      miss("no core reset was seen, so no edge could be judged");
    end

    // load edge of legal writes
    foreach (writes[index]) begin
      int         at;
      int         change;
      logic [7:0] written;
      at = writes[index].at;
      if (first < 0 || !writes[index].acknowledged || at - WINDOW <= first
          || !(writes[index].kind inside {LEGAL_LEN, LEGAL_SHIFT})
          || reset_between(at - WINDOW, at)) begin
        continue;
      end
      written = writes[index].kind == LEGAL_LEN ? writes[index].data[7:0] : {4'd0, writes[index].data[3:0]};
      if (setting_at(at, writes[index].kind) !== written) begin
        miss($sformatf("legal %s write of %h acknowledged at %0.3f ns holds %h",
                       writes[index].kind == LEGAL_LEN ? "CODE_LEN" : "SHIFT", writes[index].data,
                       edge_ns[at], setting_at(at, writes[index].kind)));
        continue;
      end
      change = -1;
      for (int back = at; back > at - WINDOW; back--) begin
        if (setting_at(back, writes[index].kind) !== setting_at(back - 1, writes[index].kind)) begin
          change = back;
          break;
        end
      end
      if (change < 0) begin
        continue;
      end
      loads++;
      if (delay < 0) begin
        delay = at - change;
      end else if (at - change != delay) begin
        miss($sformatf("legal write loaded at %0.3f ns, %0d edges before its acknowledge, where earlier writes loaded %0d before",
                       edge_ns[change], at - change, delay));
      end
    end
    if (first >= 0 && delay < 0) begin
      miss("no legal CODE_LEN or SHIFT write changed its register, so the write edge is unknown");
    end

    if (first >= 0 && delay >= 0) begin
      explained = new[history.size()];
      cleared_at = new[history.size()];

      // acknowledged writes that set or clear
      foreach (writes[index]) begin
        int at;
        int done;
        at = writes[index].at - delay;
        if (!writes[index].acknowledged || !(writes[index].kind inside {IGNORED, CLEARING})
            || at <= first + 1 || reset_between(at - 1, writes[index].at)) begin
          continue;
        end
        if (writes[index].kind == CLEARING) begin
          cleared_at[at] = 1'b1;
        end
        if (history[at].flag !== (writes[index].kind == IGNORED)) begin
          done = -1;
          for (int later = at + 1; later < history.size() && later <= at + WINDOW; later++) begin
            if (history[later].flag === (writes[index].kind == IGNORED)) begin
              done = later;
              break;
            end
          end
          miss($sformatf("%s write carried out at %0.3f ns leaves the flag %b at that edge (%s)",
                         writes[index].kind == IGNORED ? "ignored" : "clearing", edge_ns[at],
                         history[at].flag,
                         done < 0 ? "and for the edges after it" : $sformatf("%0d edges late", done - at)));
        end else if (history[at - 1].flag === history[at].flag) begin
          if (writes[index].kind == IGNORED) begin
            set_before++;
          end else begin
            clear_before++;
          end
        end else begin
          explained[at] = 1'b1;
          if (writes[index].kind == IGNORED) begin
            sets++;
          end else begin
            clears++;
          end
        end
      end

      // A write withdrawn by a register port reset is carried out but never acknowledged, so
      // its edge is unknown. A change of its own direction near it is counted apart.
      foreach (writes[index]) begin
        int at;
        if (writes[index].acknowledged || !(writes[index].kind inside {IGNORED, CLEARING})) begin
          continue;
        end
        withdrawn++;
        at = writes[index].at;
        for (int near = at - WINDOW; near <= at + WINDOW; near++) begin
          if (near > first + 1 && near < history.size() && !explained[near]
              && history[near].flag !== history[near - 1].flag
              && history[near].flag === (writes[index].kind == IGNORED)) begin
            explained[near] = 1'b1;
            unjudged++;
            break;
          end
        end
      end

      // core reset and every other change
      for (int at = first + 1; at < history.size(); at++) begin
        if (history[at].core_reset) begin
          if (history[at].flag !== 1'b0) begin
            miss($sformatf("flag %b at %0.3f ns, an edge of the core reset", history[at].flag, edge_ns[at]));
          end else if (!history[at - 1].core_reset && history[at - 1].flag === 1'b1) begin
            reset_clears++;
          end
        end else if (history[at].flag !== history[at - 1].flag && !explained[at]) begin
          miss($sformatf("flag %s at %0.3f ns, where no write or core reset was carried out",
                         history[at].flag === 1'b1 ? "set" : "cleared", edge_ns[at]));
        end
      end

      // register port resets with the flag set
      for (int at = first + 1; at < history.size(); at++) begin
        int  last;
        bit  other;
        if (!history[at].cfg_reset || history[at - 1].cfg_reset || history[at - 1].flag !== 1'b1) begin
          continue;
        end
        last = at;
        other = 1'b0;
        while (last + 1 < history.size() && history[last + 1].cfg_reset) begin
          last++;
        end
        for (int covered = at; covered <= last; covered++) begin
          other |= history[covered].core_reset || cleared_at[covered];
        end
        if (other) begin
          continue;
        end
        if (history[last].flag !== 1'b1) begin
          miss($sformatf("flag %b at %0.3f ns, after a register port reset that found it set",
                         history[last].flag, edge_ns[last]));
        end else begin
          cfg_keeps++;
        end
      end
    end

    $display("checks: cfg_err %0d sets and %0d clears at the write edge, %0d edges before the acknowledge (%0d legal loads)",
             sets, clears, delay, loads);
    $display("checks: cfg_err %0d ignored writes found it set, %0d clearing writes found it clear, %0d cleared by core reset, %0d kept by register port reset",
             set_before, clear_before, reset_clears, cfg_keeps);
    $display("checks: cfg_err %0d writes withdrawn by a register port reset, %0d changes near them not judged to the edge",
             withdrawn, unjudged);

    // every kind of event must have been judged
    if (sets == 0 || clears == 0 || reset_clears == 0 || cfg_keeps == 0) begin
      miss($sformatf("too few events judged: %0d sets, %0d clears, %0d core resets, %0d register port resets",
                     sets, clears, reset_clears, cfg_keeps));
    end
    if (errors > ERRORS_SHOWN) begin
      $error("cfg_err: %0d misses in all, the first %0d shown", errors, ERRORS_SHOWN);
    end
  endfunction

  final begin
    judge();
  end

endmodule

bind rcp_registers rcp_cfg_err_check u_cfg_err_check (
  .clk               (clk),
  .request_level     (request_level),
  .held_write        (held_write),
  .held_addr         (held_addr),
  .held_wdata        (held_wdata),
  .acknowledge_level (acknowledge_level),
  .cfg_code_len      (cfg_code_len),
  .cfg_shift         (cfg_shift),
  .cfg_err           (cfg_err)
);
