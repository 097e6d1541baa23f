// Layout names of bound monitors

package layout_names_pkg;

  // Name the instance that a monitor is bound into as the layout names it: the path without escapes,
  // spaces, the monitor's own instance and the bench's prefix.
  function automatic string bound_instance(string path, string prefix);
    string plain;
    int last;
    plain = "";
    last = 0;
    foreach (path[index]) begin
      if (path[index] == "\\" || path[index] == " ") continue;
      if (path[index] == ".") last = plain.len();
      plain = {plain, string'(path[index])};
    end
    plain = plain.substr(0, last - 1);
    if (plain.len() > prefix.len() && plain.substr(0, prefix.len() - 1) == prefix)
      plain = plain.substr(prefix.len(), plain.len() - 1);
    return plain;
  endfunction

endpackage
