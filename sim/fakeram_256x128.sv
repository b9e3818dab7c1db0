// ----------------------------------------------------------------------------
// fakeram_256x128.sv    Behavioural model of the 256x128 SRAM macro
// ----------------------------------------------------------------------------

module fakeram_256x128 (
  output logic [127:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [127:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [127:0] memory [256];

  // Read before write; a write stores the word as given. A plain always
  // block, because the image loader below also writes the array.
  always @(posedge clk) begin
    if (ce_in) begin
      rd_out <= memory[addr_in];
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Memory image of a test case
  // --------------------------------------------------------------------------

  // Flattened netlists name this instance \u_gen_bank[N].u_bank.u_record0.u_macro
  // where the RTL has gen_bank[N].u_bank.u_record0.u_macro, so a word of the
  // image is matched on the end of the path.
  function automatic bit names_this(string path, string name);
    int start;
    start = path.len() - name.len();
    if (start < 1 || path.substr(start, path.len() - 1) != name)
      return 0;
    return path[start - 1] == "." || path[start - 1] == "_";
  endfunction

  // The table clear after reset writes every word, so the image is loaded
  // at the time that the file gives, once the clear has ended
  task automatic load_image(string file_name, string path);
    int           file;
    string        line;
    string        keyword;
    string        name;
    real          load_ns;
    int           address;
    logic [127:0] data;
    int           addresses [$];
    logic [127:0] words [$];

    file = $fopen(file_name, "r");
    if (file == 0) begin
      $error("memory image %s cannot be read", file_name);
      return;
    end
    load_ns = -1.0;
    while ($fgets(line, file) != 0) begin
      keyword = "";
      void'($sscanf(line, "%s", keyword));
      if (keyword == "load_ns") begin
        void'($sscanf(line, "%s %f", keyword, load_ns));
      end else if (keyword == "word") begin
        if ($sscanf(line, "%s %s %h %h", keyword, name, address, data) == 4 && names_this(path, name)) begin
          addresses.push_back(address);
          words.push_back(data);
        end
      end
    end
    $fclose(file);

    if (load_ns < 0.0) begin
      $error("memory image %s gives no load_ns", file_name);
      return;
    end
    if (words.size() == 0)
      return;
    if ($realtime > load_ns) begin
      $error("memory image %s loads at %0.1f ns, already past", file_name, load_ns);
      return;
    end
    #(load_ns - $realtime);
    foreach (words[i])
      memory[addresses[i][7:0]] = words[i];
  endtask

  // +memory_image=NAME reads tests/cases/NAME.txt. %m names this block, one
  // level below the instance.
  initial begin : image
    string image_name;
    string path;
    path = $sformatf("%m");
    path = path.substr(0, path.len() - 7);
    if ($value$plusargs("memory_image=%s", image_name))
      load_image({"tests/cases/", image_name, ".txt"}, path);
  end

endmodule
