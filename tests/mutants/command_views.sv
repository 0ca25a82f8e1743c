// Command views for the block equivalence

// The command and the requests that config_regs copies from it in every cycle are compared only while
// their valid flags are set. The equivalence matches these views, and leaves the raw signals unmatched.
module command_view (
  input logic        command_valid,
  input logic [63:0] command
);

  (* keep *) logic [63:0] command_seen;

  assign command_seen = command_valid ? command : '0;

endmodule

module request_view (
  input logic        mode_request_valid,
  input logic        mode_request_50g,
  input logic        line_time_request_valid,
  input logic [23:0] line_time_request
);

  (* keep *) logic        mode_seen;
  (* keep *) logic [23:0] line_time_seen;

  assign mode_seen = mode_request_valid & mode_request_50g;
  assign line_time_seen = line_time_request_valid ? line_time_request : '0;

endmodule

bind ingress_parser command_view u_command_view (.*);
bind config_regs request_view u_request_view (.*);
